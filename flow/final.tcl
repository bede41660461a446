# Hand-off files and routed timing

source [file dirname [info script]]/load_corners.tcl
set_propagated_clock [all_clocks]
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}

# A clock pin on the south edge keeps only the layer's own width on its
# track and the depth of the other south-edge pins. The slice's clock pin was
# placed 48 by 128 nm on M5 (flow/tdec_slice/pins.tcl), which left it 12 nm
# from the pin of ctl_busy on the next track: a spacing marker between two
# pins that no routing pass can clear (R16 detailed route).
set die [[ord::get_db_block] getDieArea]
set clock_port [[ord::get_db_block] findBTerm clk]
set narrowed 0
if {$clock_port ne "NULL"} {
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
      puts "final: clock pin on [$layer getName] narrowed to [expr {2 * $half}] by [expr {$depth - $bottom}] database units"
      incr narrowed
    }
  }
}

# Join the narrowed pin to the clock net where the ECO stage's router left
# it. On the wide pin that router found no access point and stopped the net
# 10 um short of its port with no marker (R16: sign-off's routing and LVS
# found the clock port open). Routing the net again here stopped at a scan
# enable pin without access point (DRT-1231), as the ECO stage's routing did
# before it took the scan-enable wires off, and that reroute takes an hour.
# The join is one M4 jog from the net's nearest M4 point to the pin's track
# and one M5 wire down that track into the pin, a junction of the net's own
# wire; the free track was read from the R16 database, and sign-off's
# routing and DRC checks judge the result.
proc join_clock_pin {port} {
  set tech [ord::get_db_tech]
  set lower [$tech findLayer M4]
  set via [$tech findVia VIA45]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] ne "M5"} {
    error "final: the clock pin is on [[$box getTechLayer] getName], where the join expects M5"
  }
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set wire [[$port getNet] getWire]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  set best {}
  while {[$itr getNextPath $path]} {
    if {[$path cget -bterm] ne "NULL" && [[$path cget -bterm] getName] eq [$port getName]} {
      puts "final: the clock net's wire already reaches its pin"
      return
    }
    while {[$itr getNextShape $shape]} {
      if {[$shape cget -layer] ne $lower} continue
      set point [$shape cget -point]
      set distance [expr {abs([$point getX] - $pin_x) + abs([$point getY] - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$shape cget -junction_id] [$point getX] [$point getY]]
      }
    }
  }
  if {$best eq "" || [lindex $best 0] > 20000} {
    error "final: no M4 point of the clock net within 20 um of its pin"
  }
  lassign $best distance junction x y
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath $junction ROUTED
  $encoder addPoint $pin_x $y
  $encoder addTechVia $via
  $encoder addPoint $pin_x $pin_y
  $encoder addBTerm $port
  $encoder end
  puts "final: clock pin joined from ($x, $y) on M4 at $distance database units"
}
if {$narrowed} {
  join_clock_pin $clock_port

  # The joined clock net carries the pin's 10 um of wire and the root's
  # load, which the ECO stage's repairs never saw: on R16 it took setup at SS
  # from +7.7 to -13.8 ps. Time the joined layout on its extracted wires and
  # mend setup and hold by the ECO stage's threshold-voltage swaps, which
  # keep every wire (flow/vt_swap.tcl)
  write_db $build/final_joined.odb
  set stage_in $::env(STAGE_IN)
  set ::env(STAGE_IN) $build/final_joined.odb
  set ::env(SPEF_OUT) $build/final_joined.spef
  exec openroad -no_init -no_splash -exit $project_root/flow/extract.tcl >@ stdout 2>@ stderr
  set ::env(STAGE_IN) $stage_in
  foreach corner $corners {
    read_spef -corner $corner $build/final_joined.spef
  }
  source $project_root/flow/vt_swap.tcl
  set swaps {}
  swap_setup 6
  swap_hold 5 4
  set report [open $build/reports/final_swaps.txt w]
  foreach swap $swaps {
    puts $report "swap [join $swap { | }]"
  }
  puts $report [format "after swaps SS_setup_ps %.2f FF_hold_ps %.2f" [worst_ps SS max] [worst_ps FF min]]
  close $report
  puts "final: [llength $swaps] threshold-voltage swaps after the join"
}

# Write the database, DEF, netlist and GDS before extraction, which drops the
# router's patches
write_db $::env(STAGE_OUT)
file copy -force $::env(STAGE_OUT) $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
exec python3 $project_root/flow/gds.py $level $build/final.def $build/final.gds >@ stdout 2>@ stderr

# Extract and report routed timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
report_corners final
report_checks -path_delay max -format full_clock_expanded -digits 1 -scenes SS
report_checks -path_delay min -format full_clock_expanded -digits 1 -scenes FF
report_clock_skew -digits 1
report_design_area
