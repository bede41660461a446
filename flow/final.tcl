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
# pins that no routing pass can clear (R16 detailed route). The clock net's
# wire meets the pin on its track, inside the narrowed shape.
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

# Route the clock net again to the narrowed pin. On the wide pin, the ECO
# stage's router found no access point and left the net 10 um short of it,
# with no marker (R16: sign-off's routing and LVS found the clock port open)
if {$narrowed} {
  odb::dbWire_destroy [[$clock_port getNet] getWire]
  detailed_route -output_drc $build/reports/final_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  puts "final: clock net routed again, $violations violations"
  if {$violations > 0} {
    puts "WARNING: the clock net's routing left $violations violations, see $build/reports/final_route_drc.rpt"
  }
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
