# Partition clock taps

# Each partition gets its clock from a tap buffer in the channel at its clock
# pin, delayed so that its own registers, which its view puts the mean of its
# insertion delays behind the pin, are clocked with the top's registers. The
# tree builder otherwise placed the partitions' branch buffers above the core
# and missed that balance by 300 ps.

set tap_buffer BUFx12f_ASAP7_75t_L
set feed_repeat_distance 60

proc clock_pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at $pin_name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Mean of the slow view's shortest and longest insertion delays
proc partition_insertion {partition} {
  global project_root
  set text [read [open $project_root/build/$partition/views/${partition}_slow.lib]]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> delay]} {
      error "no $type in the $partition view"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Mean clock arrival of the top's own core-clock registers
proc mean_register_arrival {} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [$inst isBlock]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [$path tag] -> clock] || $clock ne "clk"} continue
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
    incr count
  }
  if {$count == 0} {
    error "no register of clk found"
  }
  return [expr {$total / $count}]
}

# The balance's delay buffer that drives a partition's tap, or NULL. Each
# buffer is inserted at the tap's input, so the last one added drives it.
proc tap_chain_tail {name} {
  set block [ord::get_db_block]
  set net [[[$block findInst clk_tap_$name] findITerm A] getNet]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [regexp "^clk_(step|grt_step|eco_step)_${name}_\\d+\$" [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

# A tap whose partition is early gets more delay buffers, in the channel at
# the tap; a late one loses the balance's delay buffers nearest its tap until
# it is on time or has none left. On R15's extraction the register tree came
# 90 ps earlier than on the routed estimate, so that the buffers that the
# global-route retune had added left every partition late, by up to 54 ps.
# A removed buffer's net loses its wire, so that it is routed again. Returns
# the count of buffers added and removed.
proc retune_partition_taps {report} {
  global tap_buffer
  set step_tag [expr {[info exists ::tap_step_tag] ? $::tap_step_tag : "step"}]
  set total 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [mean_register_arrival]
  puts $report "mean register arrival [format %.1f $mean] ps"
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![$inst isBlock] || $master ni {tdec_slice tdec_front}} continue
    set name [$inst getName]
    set target [expr {$mean - [partition_insertion $master]}]
    set arrival [clock_pin_arrival $name/clk]
    set start $arrival
    set tap [$block findInst clk_tap_$name]
    if {$tap eq "NULL"} {
      error "no clock tap for $name"
    }
    lassign [$tap getLocation] x y
    set removed 0
    while {$arrival > $target + 12} {
      set tail [tap_chain_tail $name]
      if {$tail eq "NULL"} break
      set tail_name [$tail getName]
      # Join the tap to the buffer's input net and delete the buffer and its
      # output net, with the input net's wire taken off so that it is routed
      # again. remove_buffers on a routed database stopped the global router
      # in its incremental mode (GRT-0703)
      set input_net [[$tail findITerm A] getNet]
      set output_net [[$tail findITerm Y] getNet]
      set tap_input [[$block findInst clk_tap_$name] findITerm A]
      foreach net [list $input_net $output_net] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      $tap_input disconnect
      odb::dbInst_destroy $tail
      odb::dbNet_destroy $output_net
      $tap_input connect $input_net
      puts "  delay buffer $tail_name removed from the feed of $name"
      incr removed
      set arrival [clock_pin_arrival $name/clk]
    }
    incr total $removed
    set added 0
    while {$arrival < $target - 8 && $added < 20} {
      insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins clk_tap_$name/A] \
        -buffer_name clk_${step_tag}_${name}_$added -net_name clk_${step_tag}_${name}_$added \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr added
      set arrival [clock_pin_arrival $name/clk]
    }
    incr total $added
    puts $report [format "tap %s: clock pin at %.1f ps for %.1f ps, %d delay buffers removed, %d added, now %.1f ps" \
      $name $start $target $removed $added $arrival]
  }
  return $total
}

proc detach_partition_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [[$inst getMaster] getName] in {tdec_slice tdec_front}} {
      set pin [$inst findITerm clk]
      lappend detached $pin
      $pin disconnect
    }
  }
  return $detached
}

# Move every cell that stands over a partition to the nearest column beside
# it, and legalize, so that the clock feeds are timed where they stay. The
# feeds' repeaters are put along the straight line from the clock port, over
# the slices, and the legalizer took them off later: in the first run with
# repeated feeds that added 190 ps to slice 3's clock after the balance.
proc legalize_off_blocks {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    foreach box $blocks {
      if {$x + [$master getWidth] > [$box xMin] && $x < [$box xMax] && $y + [$master getHeight] > [$box yMin] && $y < [$box yMax]} {
        set west [expr {[$box xMin] - [$master getWidth] - 1000}]
        set east [expr {[$box xMax] + 1000}]
        set x [expr {$x - [$box xMin] < [$box xMax] - $x && $west > [$core xMin] ? $west : $east}]
        incr moved
      }
    }
    $inst setLocation $x $y
  }
  detailed_placement
  estimate_parasitics -placement
  return $moved
}

proc attach_partition_clocks {pins} {
  global tap_buffer feed_repeat_distance
  set block [ord::get_db_block]
  set root [$block findNet clk]
  set dbu [$block getDbUnitsPerMicron]
  set tree_inputs [lmap term [$root getITerms] {expr {[$term isInputSignal] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [continue]}}]
  # The register tree's delay stands at its root buffer, so that the feed up
  # to there is common to the top's registers and the partitions beyond it
  set first [lindex [$root getITerms] 0]
  foreach term [$root getITerms] {
    if {[$term isInputSignal]} {
      set first $term
      break
    }
  }
  lassign [[$first getInst] getLocation] root_x root_y
  set tree_root [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

  # A pin on the partition's south edge, as the slices' are from R16, gets
  # its tap in the south channel's top row right under it. Otherwise put
  # each tap on the row of its partition's clock pin where a channel row
  # ends within a few microns of the pin, so that it drives the pin over a
  # short wire. The 2.2 um gaps between neighbours hold no row, since the
  # rows are cut 1.08 um from every block: there the tap stands in the south
  # channel's top row under the gap and drives the pin over the 74 um of the
  # gap at twice the spacing. Placed beside the pins regardless (464e35d), the
  # legalizer moved those taps up to 150 um away and the feed to u_slice3
  # took 616 ps.
  set core [$block getCoreArea]
  set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set tap_master [[ord::get_db] findMaster $tap_buffer]
  set tap_width [$tap_master getWidth]
  set tech [ord::get_db_tech]
  # Keep the long tap wires at the layers' own width. M2 to M7 allow only
  # rectangles (LEF58_RECTONLY), and with a rule of twice the width the
  # router kept 18 rect-only markers on M4 and M5 through four passes (R15)
  set spacings {}
  foreach layer_name {M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name partition_clock -spacing $spacings
  foreach pin $pins {
    set name [[$pin getInst] getName]
    set box [[$pin getInst] getBBox]
    set edge [$box xMin]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
      error "no shape for the clock pin of $name"
    }
    set row_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_pitch) * $row_pitch}]
    set tap_x {}
    set south_y [$core yMin]
    # A pin on the partition's south edge gets its tap in the south
    # channel's top row right under it
    if {$pin_y - [$box yMin] < round(1.0 * $dbu)} {
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        set x [expr {[$row_box xMin] + (($pin_x - $tap_width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
        if {[$row_box yMax] <= [$box yMin] && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $tap_width
            && ($tap_x eq "" || [$row_box yMin] > $row_y)} {
          set tap_x $x
          set row_y [$row_box yMin]
        }
      }
      if {$tap_x eq ""} {
        error "no channel row under the clock pin of $name"
      }
    }
    foreach row [$block getRows] {
      if {$tap_x ne ""} break
      set row_box [$row getBBox]
      if {[$row_box yMin] == $row_y && [$row_box xMax] <= $edge && [$row_box xMax] > $edge - round(3.0 * $dbu)} {
        set tap_x [expr {[$row_box xMax] - $tap_width}]
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] <= [$box yMin] && [$row_box xMin] < $edge && [$row_box xMax] > $edge} {
        set south_y [expr {max($south_y, [$row_box yMin])}]
      }
    }
    if {$tap_x eq ""} {
      set tap_x [expr {(($edge - round(1.1 * $dbu) - $tap_width / 2) / $site_width) * $site_width}]
      set row_y $south_y
    }

    # Step west off any fixed cell, such as a well tap, on that row
    set moved 1
    while {$moved} {
      set moved 0
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$inst isBlock]} continue
        set inst_box [$inst getBBox]
        if {[$inst_box yMin] == $row_y && [$inst_box xMin] < $tap_x + $tap_width && [$inst_box xMax] > $tap_x} {
          set tap_x [expr {[$inst_box xMin] - $tap_width}]
          set moved 1
        }
      }
    }
    set net [odb::dbNet_create $block clk_$name]
    $net setSigType CLOCK
    $pin connect $net
    assign_ndr -ndr partition_clock -net clk_$name
    set tap [odb::dbInst_create $block $tap_master clk_tap_$name]

    # Take the row's orientation, since a fixed cell is never flipped by the
    # legalizer: unturned on the flipped rows, the taps of R15 met the rails
    # with the wrong supply pins
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $row_y && [$row_box xMin] <= $tap_x && [$row_box xMax] >= $tap_x + $tap_width} {
        $tap setOrient [$row getOrient]
      }
    }
    $tap setLocation $tap_x $row_y
    $tap setPlacementStatus FIRM
    [$tap findITerm A] connect $root
    [$tap findITerm Y] connect $net
    puts [format "  tap %s at (%.2f, %.2f), %.1f um from its pin" $name [expr {double($tap_x) / $dbu}] \
      [expr {double($row_y) / $dbu}] [expr {(abs($pin_x - $tap_x - $tap_width) + abs($pin_y - $row_y)) / double($dbu)}]]
  }
  global_connect
  # Repeat the feeds every 60 um, so that their delay is mostly cells and
  # follows the corners as the registers' tree and the partitions' own trees
  # do: a feed of long wires, slow at both corners alike, left the slow
  # corner's balance 107 ps off at the fast one. Then repair the slews on the
  # clock nets before the balance, so that the repair after the tree has
  # nothing left to insert on them.
  repair_clock_nets -max_wire_length $feed_repeat_distance
  estimate_parasitics -placement
  repair_design
  puts "  [legalize_off_blocks] cells moved off the partitions before the balance"

  # Delay the register tree until no partition's registers would be late,
  # then delay each tap until its partition's registers meet the registers
  set late 1
  set steps 0
  while {$late && $steps < 60} {
    set mean [mean_register_arrival]
    set late 0
    foreach pin $pins {
      set name [[$pin getInst] getName]
      set insertion [partition_insertion [[[$pin getInst] getMaster] getName]]
      if {[clock_pin_arrival $name/clk] + $insertion > $mean} {
        set late 1
      }
    }
    if {$late} {
      insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins $tree_inputs] -buffer_name clk_step_tree_$steps -net_name clk_step_tree_$steps \
        -location $tree_root
      incr steps
      legalize_off_blocks
    }
  }
  puts "  register tree delayed by $steps buffers, mean arrival [format %.1f $mean] ps"
  foreach pin $pins {
    set name [[$pin getInst] getName]
    set target [expr {$mean - [partition_insertion [[[$pin getInst] getMaster] getName]]}]
    # Add buffers in batches sized from the delay that the last batch gave
    set steps 0
    set batch 1
    set arrival [clock_pin_arrival $name/clk]
    while {$arrival < $target - 8 && $steps < 80} {
      for {set count 0} {$count < $batch} {incr count} {
        insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins clk_tap_$name/A] -buffer_name clk_step_${name}_$steps -net_name clk_step_${name}_$steps
        incr steps
      }
      legalize_off_blocks
      set previous $arrival
      set arrival [clock_pin_arrival $name/clk]
      set each [expr {max(($arrival - $previous) / $batch, 1.0)}]
      set batch [expr {max(1, int(($target - $arrival) / $each) - 1)}]
    }
    puts "  $name/clk at [format %.1f [clock_pin_arrival $name/clk]] ps for [format %.1f $target] ps, $steps delay buffers"
  }
  # Then the port registers (see center_port_registers)
  puts "  [center_port_registers stdout 25] port registers moved onto feeds of their own"

}

# Port registers near the mean clock arrival. Sign-off holds the registers on
# the die's port paths (in func, the top's last flop on each scan chain,
# which drives scan_out, and the crossbar registers beside them) within 5% of
# the period, 62.5 ps, of the mean clock arrival of all registers, at every
# corner. The stitching ends each chain at the east end of its band, next to
# the scan_out pins, where the register tree has few sinks: release 1.0's
# tree served the flop that drives scan_out[3], at x = 550 um, from a leaf
# buffer at x = 443 um through three repeaters that the 60 um wire limit
# added, and clocked it 78.9 ps after the mean at SS on placement's estimate
# and 70.4 ps after it on the routed layout. A port register further than the
# window from the mean at SS is tried on each net above its own, up to the
# register tree's root, both wired directly and through a new leaf buffer
# beside it; it keeps the choice whose arrival is nearest the mean with a
# clock-pin slew at SS under the first bound below, and a slew at the new
# buffer's input under the second, if that is nearer than its own. Runs on placement's estimate, before timing repair, after the
# partition clocks are balanced. Returns the count of moved registers.
set port_register_buffer BUFx12f_ASAP7_75t_L
set port_register_slew_bound 45
set port_register_feed_slew_bound 60

# The clock branch above a net: the first gate or port, through buffers
proc clock_branch_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The clock port above a net, through buffers and clock gates
proc clock_source_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Registers of clk, outside the partitions, with a path to or from a data
# port other than the scan and test controls and the resets, which sign-off's
# modes fix or whose paths it bounds apart
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen [dict create]
  # Backward from each output port and forward from each data input, through
  # combinational cells, to the first registers; a partition ends a walk
  set work {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$port getIoType] eq "OUTPUT"} {
      lappend work [list back $net]
    } elseif {[$port getName] ni {clk ring_clk scan_en test_mode rst_n ring_rst_n}} {
      lappend work [list forward $net]
    }
  }
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item direction net
    if {[dict exists $seen $direction,[$net getName]]} continue
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isBlock]} continue
      set master [[$inst getMaster] getName]
      set output [$iterm isOutputSignal]
      if {($direction eq "back") != $output} continue
      if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
        lappend found $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
        if {$direction eq "back" && [$other isInputSignal]} {
          lappend work [list back [$other getNet]]
        } elseif {$direction eq "forward" && [$other isOutputSignal]} {
          lappend work [list forward [$other getNet]]
        }
      }
    }
  }
  set names {}
  foreach inst $found {
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [clock_source_port [$clock_pin getNet]] ne "clk"} continue
    lappend names [$inst getName]
  }
  return [lsort -unique $names]
}

# Each register's arrival of clk at SS, midway between early and late as
# sign-off measures it, by instance name, and the registers' mean
proc register_arrivals_ss {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means SS]} {
    error "no clock arrival of clk at SS"
  }
  set arrivals [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    dict set arrivals [[$iterm getInst] getName] [sta::time_sta_ui [dict get $corners SS]]
  }
  return [list $arrivals [sta::time_sta_ui [dict get $means SS]]]
}

# The register's arrival (midway, SS), its clock pin's slew at SS, and the
# registers' mean, on placement's estimate
proc port_register_timing {register} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means SS]} {
    error "no clock arrival of clk at SS"
  }
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getInst] getName] eq $register} {
      set slew [get_property $pin slew_max]
      return [list [sta::time_sta_ui [dict get $corners SS]] $slew [sta::time_sta_ui [dict get $means SS]]]
    }
  }
  error "port register $register has no clock arrival of clk"
}

# The nets above a net through buffers, nearest first
proc upstream_nets {net} {
  set nets {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    lappend nets $net
  }
  return $nets
}

# Hang a register's clock pin on a net, directly or through a feed of its
# own: repeaters every feed_repeat_distance on the straight line from the
# net's driver and a leaf buffer beside the register. Returns the new
# buffers and nets, or NULL where a repeater would sit on a partition.
proc hang_clock_pin {clock_pin net way name} {
  global port_register_buffer feed_repeat_distance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$way eq "direct"} {
    $clock_pin disconnect
    $clock_pin connect $net
    return {}
  }
  lassign [[$clock_pin getInst] getLocation] x y
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found dx dy
  } else {
    lassign [[$driver getInst] getLocation] dx dy
  }
  set length [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
  set count [expr {max(1, int(ceil($length / $feed_repeat_distance)))}]
  set spots {}
  for {set index 1} {$index <= $count} {incr index} {
    set spot_x [expr {round($dx + ($x - $dx) * double($index) / $count)}]
    set spot_y [expr {round($dy + ($y - $dy) * double($index) / $count)}]
    foreach inst [$block getInsts] {
      if {![$inst isBlock]} continue
      set box [$inst getBBox]
      if {$spot_x >= [$box xMin] && $spot_x <= [$box xMax] && $spot_y >= [$box yMin] && $spot_y <= [$box yMax]} {
        return NULL
      }
    }
    lappend spots [list $spot_x $spot_y]
  }
  $clock_pin disconnect
  set master [[ord::get_db] findMaster $port_register_buffer]
  set added {}
  set feed $net
  set index 0
  foreach spot $spots {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set next [odb::dbNet_create $block ${name}_net_$index]
    $next setSigType CLOCK
    $buffer setLocation {*}$spot
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $next
    lappend added $buffer $next
    set feed $next
    incr index
  }
  $clock_pin connect $feed
  return $added
}

# Take a trial feed off again and put the clock pin back on its own net
proc unhang_clock_pin {clock_pin own added} {
  $clock_pin disconnect
  foreach {buffer net} $added {
    odb::dbInst_destroy $buffer
  }
  foreach {buffer net} $added {
    odb::dbNet_destroy $net
  }
  $clock_pin connect $own
}

# The worst slew at SS at the inputs of a feed's buffers
proc feed_slew {added} {
  set worst 0.0
  foreach {buffer net} $added {
    set worst [expr {max($worst, [get_property [get_pins [$buffer getName]/A] slew_max])}]
  }
  return $worst
}

proc center_port_registers {report window} {
  global port_register_slew_bound port_register_feed_slew_bound
  set block [ord::get_db_block]
  set registers [port_registers]
  if {![llength $registers]} {
    error "no port register of clk found"
  }
  set moved 0
  set trial 0
  foreach register $registers {
    set inst [$block findInst $register]
    set clock_pin [$inst findITerm CLK]
    set own [$clock_pin getNet]
    lassign [port_register_timing $register] time slew mean
    if {abs($time - $mean) <= $window} {
      puts $report [format "port register %s: %.1f ps at SS (mean %.1f ps), slew %.1f ps, kept on %s" \
        $register $time $mean $slew [$own getName]]
      continue
    }
    if {[clock_branch_root $own] ne "clk"} {
      puts $report [format "port register %s: %.1f ps at SS (mean %.1f ps), behind a clock gate, kept" $register $time $mean]
      puts "WARNING: port register $register stays [format %.1f [expr {$time - $mean}]] ps from the mean at SS"
      continue
    }
    set best [list [expr {abs($time - $mean)}] own $own]
    foreach net [upstream_nets $own] {
      set early 0
      foreach way {direct feed} {
        set added [hang_clock_pin $clock_pin $net $way port_clock_trial_$trial]
        incr trial
        if {$added eq "NULL"} {
          puts $report "  $register on [$net getName], $way: a repeater would sit on a partition"
          continue
        }
        lassign [port_register_timing $register] trial_time trial_slew
        set trial_feed [feed_slew $added]
        puts $report [format "  %s on %s, %s (%d buffers): %.1f ps, slew %.1f ps, at the feed's inputs %.1f ps" \
          $register [$net getName] $way [expr {[llength $added] / 2}] $trial_time $trial_slew $trial_feed]
        if {$trial_slew <= $port_register_slew_bound && $trial_feed <= $port_register_feed_slew_bound
            && abs($trial_time - $mean) < [lindex $best 0]} {
          set best [list [expr {abs($trial_time - $mean)}] $way $net]
        }
        unhang_clock_pin $clock_pin $own $added
        if {$way eq "feed"} {
          set early [expr {$trial_time < $mean - $window}]
        }
      }
      # Nets further up only come earlier
      if {$early} break
    }
    lassign $best offset way net
    if {$way eq "own"} {
      puts $report [format "port register %s: %.1f ps at SS (mean %.1f ps), slew %.1f ps, no net above does better, kept" \
        $register $time $mean $slew]
      puts "WARNING: port register $register stays [format %.1f [expr {$time - $mean}]] ps from the mean at SS"
      continue
    }
    set added [hang_clock_pin $clock_pin $net $way port_clock_feed_$moved]
    incr moved
    lassign [port_register_timing $register] now now_slew
    puts $report [format "port register %s: %.1f ps at SS (mean %.1f ps), slew %.1f ps, moved from %s onto %s, %s of %d buffers: %.1f ps, slew %.1f ps" \
      $register $time $mean $slew [$own getName] [$net getName] $way [expr {[llength $added] / 2}] $now $now_slew]
  }
  return $moved
}

# Each port register's arrival against the mean at SS, for the record
proc report_port_registers {report} {
  lassign [register_arrivals_ss] arrivals mean
  foreach register [port_registers] {
    if {![dict exists $arrivals $register]} {
      error "port register $register has no clock arrival of clk"
    }
    puts $report [format "port register %s: %.1f ps at SS, %+.1f ps from the mean of %.1f ps" \
      $register [dict get $arrivals $register] [expr {[dict get $arrivals $register] - $mean}] $mean]
  }
}
