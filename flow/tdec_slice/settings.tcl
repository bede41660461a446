# SISO slice settings

set scan_chains 4

# Scan leaves out nothing here, because the slice holds no synchronizer
set scan_exclude {}
