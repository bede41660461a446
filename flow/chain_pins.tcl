# Load and hard-decision chain pins

# Every partition puts a chain bit at the same height on both of its side
# edges, so that neighbours abut with straight wires across the gap
set chain_pin_pitch 0.512
set chain_pin_size {0.128 0.064}
set hard_decision_bottom 2.0
set load_bottom 76.0

set load_fields {valid type[0] type[1] type[2] slice[0] slice[1]}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend load_fields "addr\[$bit\]"
}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend load_fields "data\[$bit\]"
}

# Load bus bit heights, in the order valid, type, slice, address, data
proc load_pin_y {index} {
  return [expr {$::load_bottom + $index * $::chain_pin_pitch}]
}

# Hard-decision lane heights, each lane as valid, edge and 32 data bits
proc hard_decision_pins {prefix lanes} {
  set pins {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set base [expr {$::hard_decision_bottom + $lane * 34 * $::chain_pin_pitch}]
    lappend pins "${prefix}_valid\[$lane\]" $base "${prefix}_edge\[$lane\]" [expr {$base + $::chain_pin_pitch}]
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend pins "${prefix}_data\[[expr {32 * $lane + $bit}]\]" [expr {$base + (2 + $bit) * $::chain_pin_pitch}]
    }
  }
  return $pins
}

# Put a pin on M6 at the west (x 0) or east edge
proc place_edge_pin {name y side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$side eq "west" ? 0.0 : double([[$block getDieArea] xMax]) / $dbu}]
  place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size $::chain_pin_size -force_to_die_boundary
}
