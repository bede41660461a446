# Top engineering change: flow/eco.tcl, with the partition clock taps first
# balanced again on the routed parasitics and the partitions' final views.
# The taps are balanced at the tree on placement's estimate, and at global
# route the top's registers came 48 ps later on average than that estimate
# had them, which left the front end's clock early and its demapper inputs
# 50 ps short. A tap whose partition is early gets more delay buffers; a late
# one is reported and left to the repairs.

source [file dirname [info script]]/partition_clocks.tcl

proc eco_clock_retune {report} {
  set ::tap_step_tag eco_step
  retune_partition_taps $report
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
