# Engine top settings

set scan_chains 5

# The reset synchronizers stay out of scan
set scan_exclude {u_core_reset.* u_ring_reset.*}

# Leave half a row more than the core margin above the partitions, so that
# they stay inside the last whole row of the core
set top_north_margin 1.62

# Keep every channel within 12 um once a partition edge is snapped up to the
# 0.192 um block grid, which adds up to one grid step
set channel_width 11.8
