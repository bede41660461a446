# Top engineering change: flow/eco.tcl, with the partition clock taps first
# balanced again on the routed parasitics and the partitions' final views.
# The taps are balanced at the tree on placement's estimate, and at global
# route the top's registers came 48 ps later on average than that estimate
# had them, which left the front end's clock early and its demapper inputs
# 50 ps short. A tap whose partition is early gets more delay buffers; a late
# one is reported and left to the repairs.

source [file dirname [info script]]/partition_clocks.tcl

# Register-ring clock: every leaf of the ring_clk tree gets delay buffers at
# its input until the mean clock arrival of its registers (SS) is within
# 50 ps of the latest leaf's, the spread of the stations' own leaves (494 to
# 552 ps on R17's global route, placement estimate). In R17 the placer put nine of the crossing's
# ring-side registers in the south channel under u_slice1, 150 um from the
# ring stations, the tree builder rooted the ring_clk tree next to them, and
# the routed tree clocked those nine 450 ps before the stations at FF: hold
# from them into u_crossing.ring_state missed by 208 ps at global route, and
# repair could not delay the paths, which the one-period bound from the core
# clock also holds. The ring clock's paths have a 10 ns period, and the
# crossing's bounds ignore clock latency, so later leaves cost no slack.
set ring_leaf_window 50
set ring_leaf_buffer BUFx12f_ASAP7_75t_L
set ring_leaf_chain_limit 60

proc leaf_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc balance_ring_clock {report} {
  global ring_leaf_window ring_leaf_buffer ring_leaf_chain_limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Leaf driver of each ring register, and the registers' arrivals
  set leaves [dict create]
  foreach pin [all_registers -clock ring_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [[$driver getInst] getName] [get_full_name $pin]
  }
  set arrivals [dict create]
  dict for {leaf pins} $leaves {
    dict set arrivals $leaf [leaf_arrival $pins]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts $report [format "ring_clk: %d leaves, mean arrivals %.1f to %.1f ps at SS" [dict size $leaves] $earliest $latest]
  set total 0
  dict for {leaf pins} $leaves {
    set arrival [dict get $arrivals $leaf]
    set start $arrival
    set inst [$block findInst $leaf]
    lassign [$inst getLocation] x y
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input "$leaf/[[$iterm getMTerm] getName]"
      }
    }
    if {$input eq ""} {
      error "eco: ring clock leaf $leaf has no input"
    }
    set added 0
    while {$arrival < $latest - $ring_leaf_window && $added < $ring_leaf_chain_limit} {
      insert_buffer -buffer_cell $ring_leaf_buffer -load_pins [get_pins $input] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ring_step_${leaf}_$added -net_name ring_step_${leaf}_$added
      incr added
      set arrival [leaf_arrival $pins]
    }
    if {$added > 0} {
      puts $report [format "ring_clk leaf %s: %d registers at %.1f ps, %d delay buffers, now %.1f ps" \
        $leaf [llength $pins] $start $added $arrival]
    }
    incr total $added
  }
  puts "eco: ring_clk: $total delay buffers on [dict size $leaves] leaves"
  return $total
}

proc eco_clock_retune {report} {
  set ::tap_step_tag eco_step
  retune_partition_taps $report
  report_port_registers $report
  balance_ring_clock $report
  # The core inputs' minimum delays again, on the extracted wires
  # (constraints/tdec_top.sdc, flow_core_input_hold)
  set offset [flow_core_input_hold]
  puts $report "core input hold offset [format %.1f $offset] ps"
  foreach scene {SS FF} {
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] < $::eco_hold_margin} {
      set ::need_hold 1
    }
  }
}

# Hold at the partitions' pins, to a margin of its own. R16's flat timing
# read hold from the front end's status outputs to u_iteration.p2_ready_q at
# -5.9 ps at FF, where the top on the partitions' views had kept the 5 ps
# margin: the views read these paths at least 8.4 ps better than the flat
# netlist does. Each endpoint whose worst hold path at FF starts or ends at a
# partition's pin and keeps less than this margin gets a delay buffer at the
# endpoint, in up to three rounds, while its setup at SS keeps a margin.
set partition_hold_margin 15
set partition_hold_buffer BUFx2_ASAP7_75t_R
set partition_hold_setup_floor 40

proc pin_is_partition {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  expr {$inst ne "NULL" && [$inst isBlock]}
}
# Endpoints under the margin at FF whose worst hold path starts at a
# partition's pin, or ends at one from a top register. Paths from the die's
# inputs to a partition are left out: flat timing read them far better than
# the views (R16: the demapper bus at 65.3 ps into the front end's registers
# against 7.5 ps at its pins). Copied out at once, since the next search
# frees the path ends.
proc partition_hold_endpoints {margin} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -scenes FF -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [$path_end pin]
    if {[pin_is_partition $start] || ([pin_is_partition $end] && ![$start is_top_level_port])} {
      lappend endpoints [get_full_name $end]
    }
  }
  return [lsort -unique $endpoints]
}
proc eco_extra_hold {report} {
  global partition_hold_margin partition_hold_buffer partition_hold_setup_floor project_root
  uplevel #0 [list source $project_root/flow/vt_swap.tcl]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    set endpoints [partition_hold_endpoints $partition_hold_margin]
    set added 0
    foreach endpoint $endpoints {
      set setup_end [lindex [find_timing_paths -path_delay max -scenes SS -to [get_pins $endpoint] \
                               -group_path_count 1 -endpoint_path_count 1] 0]
      if {$setup_end ne "" && [sta::time_sta_ui [$setup_end slack]] < $partition_hold_setup_floor} {
        puts $report "partition hold: $endpoint left, setup at SS [format %.1f [sta::time_sta_ui [$setup_end slack]]] ps"
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
      if {$iterm eq "NULL"} {
        error "eco: partition hold endpoint $endpoint is no cell pin"
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      insert_buffer -buffer_cell $partition_hold_buffer -load_pins [get_pins $endpoint] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_phold_${round}_$added -net_name eco_phold_net_${round}_$added
      incr added
    }
    puts $report "partition hold round $round: [llength $endpoints] endpoints under [format %.0f $partition_hold_margin] ps, $added delay buffers"
    incr total $added
    if {$added == 0} break
  }
  puts "eco: partition hold: $total delay buffers, worst hold at FF [format %.2f [worst_ps FF min]] ps"
}

source [file dirname [info script]]/../eco.tcl
