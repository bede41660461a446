# ECO stage, last step: times the routed result of flow/eco_route.tcl with
# its extracted wires, and mends what is left of setup and hold by
# threshold-voltage swaps, which need no routing: a new net's wire, which the
# repair step could not see, can leave a path short (the front end's dm_valid
# enable in R9)

source [file dirname [info script]]/load_corners.tcl
set_propagated_clock [all_clocks]
source [file dirname [info script]]/eco_lib.tcl
set stage $::env(STAGE)

read_routed_parasitics $::env(STAGE_IN) $build/${stage}_after.spef
set after [eco_figures]
puts "eco: after $after"
set report [open $build/reports/${stage}_changes.txt a]
puts $report "after $after"

if {[dict get $after SS_setup_ps] < 0 || [dict get $after FF_setup_ps] < 0 || [dict get $after FF_hold_ps] < 0} {
  source $project_root/flow/vt_swap.tcl
  swap_setup 6
  swap_hold $eco_hold_margin 4
  foreach swap $swaps {
    puts $report "swap [join $swap { | }]"
  }
  set after [eco_figures]
  puts "eco: after swaps $after"
  puts $report "after swaps $after"
}
close $report
write_db $::env(STAGE_OUT)
report_corners eco
