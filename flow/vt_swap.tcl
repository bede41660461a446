# Threshold-voltage swaps on a routed database. The kit's L, R and SL
# variants of a cell share their outline and pins, so a swap keeps every wire
# and needs only a new GDS. Used by flow/eco_swap.tcl, and by flow/eco.tcl
# after its routing, where a new net's wire, unseen by the repairs before
# routing, can leave a path short. The caller defines slew_violators.

proc worst_ps {scene kind} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]]
}

# The variant of a master one step faster (+1) or slower (-1), or ""
set vt_order {R L SL}
proc vt_step {master_name step} {
  global vt_order
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> base vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return ""
  }
  set name $base[lindex $vt_order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Endpoints whose worst path of one kind has less than slack_max (ps), the
# worst count of them. find_timing_paths takes -slack_max in the user's unit
# itself: converted here as well, the bound was 5e-12 ps for 5 ps, so that
# the hold swaps up to R16 reached only endpoints below 0.
proc failing_endpoints {delay scene slack_max {count 1000}} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $slack_max \
                      -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend names [get_full_name [$path_end pin]]
  }
  return [lsort -unique $names]
}

# Whether an instance drives a clock net: one that the tree builder typed as
# a clock, or one that a clock reaches in the timer (the top's partition
# clock taps and their delay buffers, which the tree builder did not build).
# A path's pins run back through the launch clock's tree, and the final
# stage's setup swaps on R16's slice sped up 29 launch clock-tree buffers with
# the paths' data cells, which took the clock's skew from 102.3 to 140.0 ps
# and failed the port skew at SS: the swaps leave the clock network alone.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && $pin ne "" && [llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

# The worst path of one kind to an endpoint: its slack (ps) and the
# instances on its data path, endpoint first, without the clock network's
# cells. Each answer is copied out at once, since the next search frees the
# path ends of the last.
proc endpoint_path {delay scene endpoint} {
  set path_end [lindex [find_timing_paths -path_delay $delay -scenes $scene -to [get_pins $endpoint] \
                          -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    return [list 1e9 {}]
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  set names {}
  foreach pin [lreverse [[$path_end path] pins]] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [$inst isBlock] || [[$inst getMaster] getType] ne "CORE" || [drives_clock $inst]} continue
    set name [$inst getName]
    if {$name ni $names} {
      lappend names $name
    }
  }
  return [list $slack $names]
}

set swaps {}
proc swap {inst_name master_name why} {
  global swaps
  set inst [[ord::get_db_block] findInst $inst_name]
  set old [[$inst getMaster] getName]
  if {![$inst swapMaster [[ord::get_db] findMaster $master_name]]} {
    error "eco: $inst_name cannot take $master_name"
  }
  lappend swaps [list $inst_name $old $master_name $why]
  return $old
}
proc unswap {inst_name old} {
  global swaps
  set inst [[ord::get_db_block] findInst $inst_name]
  if {![$inst swapMaster [[ord::get_db] findMaster $old]]} {
    error "eco: $inst_name cannot take $old back"
  }
  set swaps [lrange $swaps 0 end-1]
}

# Setup at SS: every cell of each failing path one step faster, in rounds
proc swap_setup {rounds} {
  for {set round 0} {$round < $rounds && [worst_ps SS max] < 0} {incr round} {
    set changed 0
    foreach endpoint [failing_endpoints max SS 0] {
      lassign [endpoint_path max SS $endpoint] slack names
      if {$slack >= 0} continue
      foreach name $names {
        set faster [vt_step [[[[ord::get_db_block] findInst $name] getMaster] getName] 1]
        if {$faster ne ""} {
          swap $name $faster "setup round $round at $endpoint"
          incr changed
        }
      }
    }
    puts "eco: setup round $round: $changed swaps, worst setup at SS [format %.2f [worst_ps SS max]] ps"
    if {$changed == 0} break
  }
}

# Hold at FF: one step slower, a cell at a time from the endpoint back, kept
# only while setup stays where it is at both corners and the endpoint's hold
# improves
proc setup_kept {floor} {
  expr {[worst_ps SS max] >= $floor && [worst_ps FF max] >= $floor}
}
proc swap_hold {eco_hold_margin rounds} {
  set setup_floor [expr {min(0.0, [worst_ps SS max])}]
  for {set round 0} {$round < $rounds && [worst_ps FF min] < $eco_hold_margin} {incr round} {
    set changed 0
    foreach endpoint [failing_endpoints min FF $eco_hold_margin 200] {
      lassign [endpoint_path min FF $endpoint] slack names
      foreach name $names {
        if {$slack >= $eco_hold_margin} break
        set slower [vt_step [[[[ord::get_db_block] findInst $name] getMaster] getName] -1]
        if {$slower eq ""} continue
        set old [swap $name $slower "hold round $round at $endpoint"]
        set now [lindex [endpoint_path min FF $endpoint] 0]
        if {![setup_kept $setup_floor] || $now <= $slack} {
          unswap $name $old
          continue
        }
        incr changed
        set slack $now
      }
    }
    puts "eco: hold round $round: $changed swaps, worst hold at FF [format %.2f [worst_ps FF min]] ps"
    if {$changed == 0} break
  }
}

# Slew at SS: the driver of each pin over the limit to SL, kept only if
# setup and hold do not get worse than they are
proc swap_slew {eco_hold_margin} {
  set setup_floor [expr {min(0.0, [worst_ps SS max])}]
  set hold_floor [expr {min($eco_hold_margin, [worst_ps FF min])}]
  set slew_swaps 0
  foreach name [slew_violators SS] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach load_or_driver [get_pins -of_objects $net] {
      if {[get_property $load_or_driver direction] eq "output"} {
        set driver $load_or_driver
      }
    }
    if {$driver eq ""} continue
    set inst_name [get_full_name [$driver instance]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [$inst isBlock] || [drives_clock $inst]} continue
    set master [[$inst getMaster] getName]
    set fastest $master
    while {[set next [vt_step $fastest 1]] ne ""} {
      set fastest $next
    }
    if {$fastest eq $master} continue
    set old [swap $inst_name $fastest "slew at $name"]
    if {![setup_kept $setup_floor] || [worst_ps FF min] < $hold_floor} {
      unswap $inst_name $old
      continue
    }
    incr slew_swaps
  }
  puts "eco: slew: $slew_swaps drivers swapped"
}
