# Scan chain helpers

# Net that a scan port reaches past its port buffer
proc port_side_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] == 0} {
    # buffer_ports skips a scan input that is not yet stitched, since it has
    # no load then, so give it the port buffer that every other input has
    # (electrical, port_buffers, failed on the front end's scan_in[3] in run
    # R13 once hold repair no longer happened to put a buffer there)
    set name "[string map {[ _ ] {}} $port]_port_buffer"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $out
    puts "Port buffer $name on $port"
    return $out
  }
  return $net
}

# Shift input and output of a scan cell, or nothing for another cell
proc scan_terms {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [list [$inst findITerm SI] [$inst findITerm QN]]
  }
  if {[string match DFFASRHQN* $master]} {
    set mux [[ord::get_db_block] findInst "[$inst getName]_scan_mux"]
    if {$mux ne "NULL"} {
      return [list [$mux findITerm A2] [$inst findITerm QN]]
    }
  }
  return {}
}

# Input of the port buffer that drives scan_out[chain]
proc scan_out_input {chain} {
  foreach term [[[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      return [[$term getInst] findITerm A]
    }
  }
  error "scan_out\[$chain\] has no port buffer to take the chain"
}

# Position along a Z curve, which keeps neighbours in the order close
proc z_order {x y} {
  set x [expr {$x / 1000}]
  set y [expr {$y / 1000}]
  set code 0
  for {set bit 0} {$bit < 12} {incr bit} {
    set code [expr {$code | ((($x >> $bit) & 1) << (2 * $bit)) | ((($y >> $bit) & 1) << (2 * $bit + 1))}]
  }
  return $code
}

# Registers below a clock net, depth first: those on the net itself by
# position, then each branch below it in Z order
proc registers_along_tree {net} {
  set registers {}
  set branches {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[$inst isBlock]} continue
    lassign [$inst getLocation] x y
    if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
      lappend registers [list $x $y $inst]
    } elseif {[set output [$inst getFirstOutput]] ne "NULL" && [$output getNet] ne "NULL"} {
      lappend branches [list [z_order $x $y] [$output getNet]]
    }
  }
  set order {}
  foreach register [lsort -integer -index 1 [lsort -integer -index 0 $registers]] {
    lappend order [lindex $register 2]
  }
  foreach branch [lsort -integer -index 0 $branches] {
    lappend order {*}[registers_along_tree [lindex $branch 1]]
  }
  return $order
}

# Restitch every chain in the order of the clock tree, so that shift
# neighbours share the deepest branch they can. Stitched by position alone,
# 90% of the slice's shift neighbours sat on different leaf nets and needed
# 11,504 hold buffers (run R9).
proc restitch_along_tree {chains} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [registers_along_tree [$block findNet clk]] {
    set terms [scan_terms $inst]
    if {$terms ne ""} {
      lappend cells $terms
    }
  }
  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend ends [scan_out_input $chain]
  }
  foreach cell $cells {
    [lindex $cell 0] disconnect
  }
  foreach end $ends {
    $end disconnect
  }

  set total [llength $cells]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set part [lrange $cells [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set previous [port_side_net "scan_in\[$chain\]"]
    foreach cell $part {
      [lindex $cell 0] connect $previous
      set previous [[lindex $cell 1] getNet]
    }
    [lindex $ends $chain] connect $previous
    puts "Scan chain $chain along the clock tree: [llength $part] cells"
  }

  # Remove the buffers that the old chains left without a load
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend idle [$inst getName]
    }
  }
  puts "  [llength $idle] buffers of the old chains left without a load, removed"
  if {[llength $idle] > 0} {
    remove_buffers {*}$idle
  }
}
