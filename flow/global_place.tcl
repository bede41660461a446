# Global placement and scan stitching

source [file dirname [info script]]/load.tcl

# Buffer every port, so that each is driven and loaded by one cell
buffer_ports

# Place for timing at the flow's density
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the chains now that the flops have places
source $project_root/flow/scan_stitch.tcl
estimate_parasitics -placement

# Stop on any endpoint that the constraints leave untimed
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set problems [sta::redirect_string_end]
puts $problems
if {[regexp {unconstrained|no clock|[Ll]oop} $problems]} {
  error "the constraints leave endpoints untimed"
}
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)
