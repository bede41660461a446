# Slice pin placement

source [file dirname [info script]]/../load.tcl
source $project_root/flow/chain_pins.tcl

# Load chain, in at the west edge and out at the east edge
for {set index 0} {$index < [llength $load_fields]} {incr index} {
  set field [lindex $load_fields $index]
  place_edge_pin ld_in_$field [load_pin_y $index] west
  place_edge_pin ld_out_$field [load_pin_y $index] east
}

# Hard-decision chain, in at the east edge and out at the west edge
foreach {name y} [hard_decision_pins hd_out 4] {
  place_edge_pin $name $y west
}
foreach {name y} [hard_decision_pins hd_in 3] {
  place_edge_pin $name $y east
}

# Clock from the middle of the south edge, under the root of the slice's
# tree, so that the top's tap stands in the south channel right below it.
# From the west edge (up to R15), three of the four slices faced a 2.2 um
# gap between partitions, which holds no row: their taps drove the pin over
# 75 um of wire up the gap, and the pins saw 71 to 152 ps of slew at SS
# against the 40 ps that the slice assumes.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name clk -layer M5 -location [list [expr {([$die xMax] + [$die xMin]) / 2.0 / $dbu}] 0.0] \
  -pin_size {0.048 0.128} -force_to_die_boundary

# Exchange, control, reset and scan to the south channel
set south {}
foreach port [get_ports {xo_* xi_* ctl_* rst_n scan_* test_mode}] {
  lappend south [get_full_name $port]
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers M6 -ver_layers M5 -min_distance 4 -min_distance_in_tracks -corner_avoidance 2

write_db $::env(STAGE_OUT)
