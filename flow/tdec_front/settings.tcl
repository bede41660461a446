# Front-end settings

set scan_chains 4

# Scan leaves out nothing here, because the front end holds no synchronizer
set scan_exclude {}
