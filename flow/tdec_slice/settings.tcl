# SISO slice settings

set scan_chains 4

# Scan leaves out nothing here, because the slice holds no synchronizer
set scan_exclude {}

# Core width of the RTL freeze outline (88fb485), 134.244 um
set frozen_core_sites 2486

# Gated clock trees delayed to the registers' mean at the clock stage
set clock_balanced_gates {u_pipe_gate.u_icg}
