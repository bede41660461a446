# Top scan stitching by location

set block [ord::get_db_block]

# The clock port that a register's clock pin reaches, through clock gates and buffers
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

source $project_root/flow/scan_chains.tcl

# Sort the top's own scan cells by clock domain
set core_cells {}
set ring_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set shift_in [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master] && [set mux [$block findInst "[$inst getName]_scan_mux"]] ne "NULL"} {
    set shift_in [$mux findITerm A2]
  } else {
    continue
  }
  set box [$inst getBBox]
  set cell [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $shift_in [$inst findITerm QN] [$inst getName]]
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk {lappend core_cells $cell}
    ring_clk {lappend ring_cells $cell}
    default {error "[$inst getName] is clocked by neither clk nor ring_clk"}
  }
}

# Link a chain's cells in order from a net, and return the last output net
proc link {cells first} {
  set previous $first
  foreach cell $cells {
    [lindex $cell 2] connect $previous
    set previous [[lindex $cell 3] getNet]
  }
  return $previous
}

# Move the last cell that is not a synchronizer's first stage to the chain's end
proc end_clear_of_synchronizers {cells} {
  for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [lindex $cells $index 4]]} {
      return [concat [lreplace $cells $index $index] [list [lindex $cells $index]]]
    }
  }
  error "every cell of a chain is a synchronizer's first stage"
}

# Move a scan output port's buffer onto a chain's end
proc drive_scan_out {chain last} {
  set buffer_input [scan_out_input $chain]
  $buffer_input disconnect
  $buffer_input connect $last
}

# Chains 0 to 3 link the partitions as the RTL does and put the top's own
# flops between u_slice3 and scan_out, because a top flop between two
# partitions changes a partition's scan input, which the comparison with the
# RTL cannot set aside. Each chain takes a band of the south channel's rows,
# west along its lower half and back east along its upper half.
set core_cells [lsort -integer -index 1 $core_cells]
set total [llength $core_cells]
for {set chain 0} {$chain < 4} {incr chain} {
  set band [lrange $core_cells [expr {$chain * $total / 4}] [expr {($chain + 1) * $total / 4 - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -index 0 [lrange $band $half end]]]
  set order [end_clear_of_synchronizers $order]
  set east_output [[[$block findInst u_slice3] findITerm "scan_out\[$chain\]"] getNet]
  drive_scan_out $chain [link $order $east_output]
  puts "Scan chain $chain: u_front, u_slice0, u_slice1, u_slice2, u_slice3, [llength $order] top cells, ends at [lindex $order end 4]"
}

# Chain 4: the ring flops
set ring_cells [end_clear_of_synchronizers [lsort -integer -index 1 $ring_cells]]
drive_scan_out 4 [link $ring_cells [port_side_net "scan_in\[4\]"]]
puts "Scan chain 4: [llength $ring_cells] ring cells, ends at [lindex $ring_cells end 4]"
