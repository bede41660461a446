# Partition abstract and timing view

source [file dirname [info script]]/load.tcl
file mkdir $build/views

# The abstract does not depend on the corner, so the slow session writes it
if {$corner eq "SS"} {
  # Give a clock pin on the south edge the layer's own width on its track
  # and the depth of the other south-edge pins, within the pin's metal. On
  # the slice's 48 by 128 nm M5 pin, inside the abstract's obstruction of the
  # whole layer, the top's router found no access point (DRT-0073, R16 trial
  # top on the early views), where it reaches the 24 nm pins beside it.
  set die [[ord::get_db_block] getDieArea]
  set clock_port [[ord::get_db_block] findBTerm clk]
  foreach bpin [$clock_port getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$box yMin] != [$die yMin] || [$layer getDirection] ne "VERTICAL"} continue
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set half [expr {[$layer getWidth] / 2}]
      set bottom [$box yMin]
      set depth [expr {min([$box yMax], $bottom + round(0.084 * [[ord::get_db_block] getDbUnitsPerMicron]))}]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr {$middle - $half}] $bottom [expr {$middle + $half}] $depth
      puts "abstract: clock pin on [$layer getName] narrowed to [expr {2 * $half}] by [expr {$depth - $bottom}] database units"
    }
  }
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef

  # Widen the supply pins to the full straps. The abstract writer gives each
  # 0.288 um M6 strap a pin of the layer's 32 nm minimum width, and the top
  # joins the partition only through those pins.
  set block [ord::get_db_block]
  set origin [[$block getDieArea] ll]
  set straps [open $build/views/$level.straps w]
  puts $straps "units [$block getDbUnitsPerMicron]"
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} continue
    foreach wire [[$port getNet] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        puts $straps [format "%s %s %d %d %d %d" [$port getName] [[$box getTechLayer] getName] \
          [expr {[$box xMin] - [lindex $origin 0]}] [expr {[$box yMin] - [lindex $origin 1]}] \
          [expr {[$box xMax] - [lindex $origin 0]}] [expr {[$box yMax] - [lindex $origin 1]}]]
      }
    }
  }
  close $straps
  exec python3 $project_root/scripts/abstract_power_pins.py $build/views/$level.lef $build/views/$level.straps >@ stdout 2>@ stderr
}

# One corner a session, from the routed parasitics and constraints without a
# driving cell, because the driver's delay would otherwise enter every arc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
set role [dict get {SS slow TT typical FF fast} $corner]

# Each data input gets the median routed slew at the partitions' pins in run
# R9 (SS 45 ps, FF 20 ps). The clock pin keeps the slew budget that the
# partition's constraints give it, which the top must meet.
set_input_transition [dict get {SS 45 TT 30 FF 20} $corner] [all_inputs -no_clocks]
write_timing_model -library_name ${level}_$role $build/views/${level}_$role.lib

# Put back the on-chip variation that write_timing_model leaves out: it sets
# the derates aside, so its input constraints missed flat timing's by about
# 16 ps at FF (run R9). Time every input from the edge of the clock that its
# constraints name, with and without the derates, and shift its constraints
# by the difference. An input referred to another clock would be timed as a
# crossing, with no hold check and no capture latency.
set input_clocks {}
foreach port [all_inputs -no_clocks] {
  set ends [find_timing_paths -from $port -path_delay min_max]
  if {[llength $ends] == 0} continue
  set clock [get_property [lindex $ends 0] startpoint_clock]
  if {$clock eq "NULL" || $clock eq ""} {
    set clock [get_clocks clk]
  }
  lappend input_clocks $port $clock
}
set counts [dict create]
foreach {port clock} $input_clocks {
  set_input_delay 0 -clock $clock $port
  dict incr counts [get_property $clock name]
}
puts "views: inputs by clock: $counts"

proc input_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    set values {}
    foreach kind {slack_max slack_min} {
      set slack [get_property $port $kind]
      lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "none"}]
    }
    dict set slacks [get_name $port] $values
  }
  return $slacks
}
set derated [input_slacks]
set_timing_derate -early 1
set_timing_derate -late 1
set plain [input_slacks]
set deltas [open $build/views/${level}_${role}.ocv w]
dict for {port values} $derated {
  lassign $values setup hold
  lassign [dict get $plain $port] plain_setup plain_hold
  if {($setup eq "none") != ($plain_setup eq "none") || ($hold eq "none") != ($plain_hold eq "none")} {
    error "views: $port is timed only with or only without the derates"
  }
  if {$setup eq "none" && $hold eq "none"} continue
  set setup_delta [expr {$setup eq "none" ? 0 : $plain_setup - $setup}]
  set hold_delta [expr {$hold eq "none" ? 0 : $plain_hold - $hold}]
  puts $deltas [format "%s %.3f %.3f" $port $setup_delta $hold_delta]
}
close $deltas
exec python3 $project_root/scripts/view_ocv.py $build/views/${level}_$role.lib $build/views/${level}_${role}.ocv >@ stdout 2>@ stderr
