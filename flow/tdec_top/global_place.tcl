# Engine top placement and scan stitching

source [file dirname [info script]]/../load.tcl

# Buffer every port, then place the top's own cells in the channels
buffer_ports
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the top's flops into the chains now that they have places
source $project_root/flow/tdec_top/scan_stitch.tcl
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)
