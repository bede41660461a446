# Front-end settings

set scan_chains 4

# Scan leaves out nothing here, because the front end holds no synchronizer
set scan_exclude {}

# Smaller clock leaves: with the tree builder's default clusters, 8 register
# clock pins at the far end of 27-sink leaves took 64 ps of slew at TT,
# against the 60 ps limit (run R13, clocks); the leaf driver gave 40 ps and
# the leaf's own wire the rest
set clock_leaf_args {-sink_clustering_size 16 -sink_clustering_max_diameter 20}

# Core width of the RTL freeze outline (88fb485), 51.732 um
set frozen_core_sites 958
