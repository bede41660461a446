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

# The net that a scan input reaches past its port buffer
proc port_side_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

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

# Chains 0 to 3 run west to east: the front end and the two west slices, then
# the top's own flops in the middle channel in four strips, then the two east
# slices, so that no scan wire crosses the die
set core_cells [lsort -integer -index 1 $core_cells]
set total [llength $core_cells]
for {set chain 0} {$chain < 4} {incr chain} {
  set strip [lrange $core_cells [expr {$chain * $total / 4}] [expr {($chain + 1) * $total / 4 - 1}]]
  set west_output [[[$block findInst u_slice1] findITerm "scan_out\[$chain\]"] getNet]
  set last [link [lsort -integer -index 0 $strip] $west_output]
  set east_input [[$block findInst u_slice2] findITerm "scan_in\[$chain\]"]
  $east_input disconnect
  $east_input connect $last
  puts "Scan chain $chain: u_front, u_slice0, u_slice1, [llength $strip] top cells, u_slice2, u_slice3"
}

# Chain 4: the ring flops, never ending on a synchronizer's first stage
set ring_cells [lsort -integer -index 1 $ring_cells]
while {[string match *stage1* [lindex $ring_cells end 4]]} {
  set ring_cells [linsert [lrange $ring_cells 0 end-1] 0 [lindex $ring_cells end]]
}
set last [link $ring_cells [port_side_net "scan_in\[4\]"]]
set out_net [[$block findBTerm "scan_out\[4\]"] getNet]
foreach term [$out_net getITerms] {
  if {[$term isOutputSignal]} {
    set buffer_input [[$term getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $last
  }
}
puts "Scan chain 4: [llength $ring_cells] ring cells"
