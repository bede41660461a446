# Top engineering change: flow/eco.tcl, with the partition clock taps first
# balanced again on the routed parasitics and the partitions' final views.
# The taps are balanced at the tree on placement's estimate, and at global
# route the top's registers came 48 ps later on average than that estimate
# had them, which left the front end's clock early and its demapper inputs
# 50 ps short. A tap whose partition is early gets more delay buffers; a late
# one is reported and left to the repairs.

source [file dirname [info script]]/partition_clocks.tcl

proc eco_clock_retune {report} {
  global tap_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [mean_register_arrival]
  puts $report "mean register arrival [format %.1f $mean] ps"
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![$inst isBlock] || $master ni {tdec_slice tdec_front}} continue
    set name [$inst getName]
    set target [expr {$mean - [partition_insertion $master]}]
    set arrival [clock_pin_arrival $name/clk]
    set start $arrival
    set tap [$block findInst clk_tap_$name]
    if {$tap eq "NULL"} {
      error "eco: no clock tap for $name"
    }
    lassign [$tap getLocation] x y
    set added 0
    while {$arrival < $target - 8 && $added < 20} {
      insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins clk_tap_$name/A] \
        -buffer_name clk_eco_step_${name}_$added -net_name clk_eco_step_${name}_$added \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr added
      set arrival [clock_pin_arrival $name/clk]
    }
    puts $report [format "tap %s: clock pin at %.1f ps for %.1f ps, %d delay buffers added, now %.1f ps" \
      $name $start $target $added $arrival]
  }
}

source [file dirname [info script]]/../eco.tcl
