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

# Clock from the west, between the two chains
place_edge_pin clk [expr {($hard_decision_bottom + 4 * 34 * $chain_pin_pitch + $load_bottom) / 2}] west

# Exchange, control, reset and scan to the south channel
set south {}
foreach port [get_ports {xo_* xi_* ctl_* rst_n scan_* test_mode}] {
  lappend south [get_full_name $port]
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers M6 -ver_layers M5 -min_distance 4 -min_distance_in_tracks -corner_avoidance 2

write_db $::env(STAGE_OUT)
