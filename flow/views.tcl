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
# 16 ps at FF (run R9). Time every input from the edge of each clock that its
# constraints name, with and without the derates, and shift its constraints
# by the difference, the larger one where an input has two clocks (the top's
# scan_en). An input referred to another clock would be timed as a crossing,
# with no hold check and no capture latency.
set input_clocks {}
foreach port [all_inputs -no_clocks] {
  set clocks {}
  foreach end [find_timing_paths -from $port -path_delay min_max] {
    set clock [get_property $end startpoint_clock]
    if {$clock eq "NULL" || $clock eq ""} {
      set clock [get_clocks clk]
    }
    if {[get_property $clock name] ni [lmap c $clocks {get_property $c name}]} {
      lappend clocks $clock
    }
  }
  if {[llength $clocks]} {
    lappend input_clocks $port $clocks
  }
}
set counts [dict create]
foreach {port clocks} $input_clocks {
  set add {}
  foreach clock $clocks {
    set_input_delay 0 -clock $clock {*}$add $port
    set add -add_delay
    dict incr counts [get_property $clock name]
  }
}
puts "views: inputs by clock: $counts"

# {port {clock {setup hold}}}: the worst slack of each input into the
# registers of each of its clocks, "none" where there is no path
proc input_slacks {input_clocks} {
  set slacks [dict create]
  foreach {port clocks} $input_clocks {
    foreach clock $clocks {
      set values {}
      foreach kind {max min} {
        set paths [find_timing_paths -from $port -to $clock -path_delay $kind]
        set slack none
        if {[llength $paths]} {
          set value [get_property [lindex $paths 0] slack]
          if {[string is double -strict $value] && abs($value) < 1e6} {
            set slack $value
          }
        }
        lappend values $slack
      }
      dict set slacks [get_name $port] [get_property $clock name] $values
    }
  }
  return $slacks
}
set derated [input_slacks $input_clocks]
set_timing_derate -early 1
set_timing_derate -late 1
set plain [input_slacks $input_clocks]
set deltas [open $build/views/${level}_${role}.ocv w]
dict for {port by_clock} $derated {
  set setup_delta ""
  set hold_delta ""
  dict for {clock values} $by_clock {
    lassign $values setup hold
    lassign [dict get $plain $port $clock] plain_setup plain_hold
    if {($setup eq "none") != ($plain_setup eq "none") || ($hold eq "none") != ($plain_hold eq "none")} {
      error "views: $port is timed against $clock only with or only without the derates"
    }
    if {$setup ne "none"} {
      set delta [expr {$plain_setup - $setup}]
      set setup_delta [expr {$setup_delta eq "" ? $delta : max($setup_delta, $delta)}]
    }
    if {$hold ne "none"} {
      set delta [expr {$plain_hold - $hold}]
      set hold_delta [expr {$hold_delta eq "" ? $delta : max($hold_delta, $delta)}]
    }
  }
  if {$setup_delta eq "" && $hold_delta eq ""} continue
  puts $deltas [format "%s %.3f %.3f" $port [expr {$setup_delta eq "" ? 0 : $setup_delta}] \
    [expr {$hold_delta eq "" ? 0 : $hold_delta}]]
}
close $deltas
exec python3 $project_root/scripts/view_ocv.py $build/views/${level}_$role.lib $build/views/${level}_${role}.ocv >@ stdout 2>@ stderr
