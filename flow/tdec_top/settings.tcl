# Engine top settings

set scan_chains 5

# The reset synchronizers stay out of scan
set scan_exclude {u_core_reset.* u_ring_reset.*}
