# Top global routing and repair on its parasitics

# As flow/global_route.tcl, except that each repair is followed by a whole new
# global route rather than an incremental one. The top's first route needed
# about 50 extra iterations to clear its overflow, and the incremental route
# after the 68 buffers that repair_design put in the south and middle channels
# stopped with congestion (GRT-0116); a whole route has the iterations of the
# first.

source [file dirname [info script]]/../load_corners.tcl
source [file dirname [info script]]/partition_clocks.tcl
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

# The tree balanced the partition taps on placement's estimate. On the routed
# estimate the long tap feeds moved the partitions' clocks against the top's
# registers (R9: hold -21.6 ps at FF on 125 endpoints, whose repair on the
# routed estimate took minutes a buffer), so the taps are balanced again
# here, and the top's ECO stage balances them a last time on the extraction
set tap_step_tag grt_step
# insert_buffer legalizes each new buffer, which needs the legalizer's grid
# (it crashed in pointOffMacro without it); the placement is already legal
detailed_placement
set retuned [retune_partition_taps stdout]
if {$retuned > 0} {
  puts "  [legalize_off_blocks] cells moved off the partitions after $retuned tap buffers"
  global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion_retune.rpt
  estimate_parasitics -global_routing
  report_corners global_route_after_retune
}

# Repair slew and capacitance, then timing, legalizing and rerouting what moved
# A long net's repeater can land over a partition, farther from a channel
# than the legalizer searches (DPL-0036 on wire4187 in R9): such cells are
# first moved to the nearer side of their partition
# test_mode is held by case analysis, and repair passes over a held net and
# its inverse: the hold is lifted while the tree is repaired (R9: 1.43 ns on
# the last hop of the inverted test_mode to the ring side's bypass gates)
# The margins are the partitions' (flow/global_route.tcl): without them, the
# R15 top came out of global routing with 18 pins just over the 0.32 ns slew
# limit at SS on signoff's extraction, of which the ECO left six (0.3283 ns
# at worst)
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
puts "  [legalize_off_blocks] cells moved off the partitions after repair_design"
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold is repaired here to no margin only: on the routed estimate each
# iteration of the top's hold repair took minutes (R9: 180 endpoints under
# the 15 ps margin, two buffers in three minutes); the ECO stage repairs hold
# to its margin on the extracted parasitics
repair_timing -hold -hold_margin 0 -setup_margin 0
puts "  [legalize_off_blocks] cells moved off the partitions after repair_timing"
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion_repair_timing.rpt
check_placement -verbose

# Report the routed estimate
estimate_parasitics -global_routing
report_corners global_route
report_checks -path_delay max -format full_clock_expanded -digits 1 -scenes SS
report_checks -path_delay min -format full_clock_expanded -digits 1 -scenes FF
report_design_area

write_db $::env(STAGE_OUT)
