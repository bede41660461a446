# Front-end pin placement

source [file dirname [info script]]/../load.tcl
source $project_root/flow/chain_pins.tcl

# Load bus out at the east edge, level with the slices' load inputs
for {set index 0} {$index < [llength $load_fields]} {incr index} {
  place_edge_pin ld_out_[lindex $load_fields $index] [load_pin_y $index] east
}

# All four hard-decision lanes in at the east edge, level with a slice's lanes
foreach {name y} [hard_decision_pins hd_in 4] {
  place_edge_pin $name $y east
}

# Demapper stream at the west edge over the staging buffer
set demapper [list dm_valid dm_ready]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend demapper "dm_data\[$bit\]"
}
for {set index 0} {$index < [llength $demapper]} {incr index} {
  place_edge_pin [lindex $demapper $index] [load_pin_y $index] west
}

# Decoded stream at the west edge over the decision buffer
set decoded [list dec_valid dec_ready dec_last dec_crc_ok]
for {set bit 0} {$bit < 4} {incr bit} {
  lappend decoded "dec_iter\[$bit\]"
}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend decoded "dec_data\[$bit\]"
}
for {set index 0} {$index < [llength $decoded]} {incr index} {
  place_edge_pin [lindex $decoded $index] [expr {$hard_decision_bottom + $index * $chain_pin_pitch}] west
}

# Clock from the west, between the two streams
place_edge_pin clk [expr {($hard_decision_bottom + 4 * 34 * $chain_pin_pitch + $load_bottom) / 2}] west

# Iteration control, reset and scan to the south channel
set south {}
foreach port [get_ports {ctl_* rst_n scan_* test_mode}] {
  lappend south [get_full_name $port]
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers M6 -ver_layers M5 -min_distance 4 -min_distance_in_tracks -corner_avoidance 2

write_db $::env(STAGE_OUT)
