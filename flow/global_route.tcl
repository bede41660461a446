# Global routing and repair on its parasitics

source [file dirname [info script]]/load_corners.tcl
set_propagated_clock [all_clocks]

# Narrow each side-edge pin to one wire width across its track. A pin two
# tracks wide joins its wire in an L shape, which M2 to M6 forbid
# (LEF58_RECTONLY), and the router left such patches at the demapper pins.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] ne "HORIZONTAL" || [$box getDY] <= [$layer getWidth]} continue
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set half [expr {[$layer getWidth] / 2}]
      set left [$box xMin]
      set right [$box xMax]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $left [expr {$middle - $half}] $right [expr {$middle + $half}]
    }
  }
}

# Route with the resources that detailed routing will need kept free
foreach {layer adjustment} $layer_adjustments {
  if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route_before_repair

# Repair slew and capacitance, then timing, legalizing and rerouting what moved.
# Keep a fifth of the slew limit in hand, because detailed routing lengthened
# the slice's long flop-output wires past the limit at 37 pins (run R9).
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
check_placement -verbose

# Report the routed estimate
estimate_parasitics -global_routing
report_corners global_route
report_checks -path_delay max -format full_clock_expanded -digits 1 -scenes SS
report_checks -path_delay min -format full_clock_expanded -digits 1 -scenes FF
report_design_area

write_db $::env(STAGE_OUT)
