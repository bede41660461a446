# Clock tree and repair after it

source [file dirname [info script]]/load_corners.tcl
set block [ord::get_db_block]

# Give the tied pins tie cells of their own nearby, because synthesis left one
# tie cell a level, which drove a thousand unused set pins at an 18 ns slew
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 $port
}

# Take the SRAM clock pins off the net, because the tree builder would give
# them a macro tree of their own that arrives well ahead of the registers
set detached {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm clk]
    lappend detached [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# Take the partitions' clock pins off the net too, to be fed from taps
if {$level eq "tdec_top"} {
  source $project_root/flow/tdec_top/partition_clocks.tcl
  set partition_pins [detach_partition_clocks]
}

# Build the tree
repair_clock_inverters
set leaf_args {}
if {[info exists ::clock_leaf_args]} {
  set leaf_args $::clock_leaf_args
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -obstruction_aware \
  -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$leaf_args

# Move any buffer that the tree builder left outside the core or over a block
# to the nearest free column beside that block, because the legalizer only
# looks a short way for a site
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![string match clk* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  foreach box $blocks {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set west [expr {[$box xMin] - [[$inst getMaster] getWidth] - 1000}]
      set east [expr {[$box xMax] + 1000}]
      set x [expr {$x - [$box xMin] < [$box xMax] - $x && $west > [$core xMin] ? $west : $east}]
    }
  }
  $inst setLocation $x $y
}

# Hang each SRAM on the nearest leaf buffer of the ungated tree that clocks
# registers directly
proc leaf_buffers {} {
  set found {}
  set nets [list [[ord::get_db_block] findNet clk]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set registers 0
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {![$sink isInputSignal]} continue
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers > 0 && $driver ne "NULL"} {
      lappend found [$driver getInst] $driver
    }
  }
  return $found
}
set leaves [leaf_buffers]
foreach entry $detached {
  lassign $entry pin net
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach {inst output} $leaves {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $output
    }
  }
  if {$best eq ""} {
    error "no leaf buffer found for [[$pin getInst] getName]"
  }
  $pin connect [$best getNet]
  puts "  [[$pin getInst] getName]/clk on [[$best getNet] getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

# Move each register that the tree builder left on a branch net, one that
# also drives clock buffers, to the nearest leaf net. The R19 front end's tree
# hung one register on a BUFx8 net of 17 leaf buffers, 18 um from its driver,
# and its clock slew at TT came out at 91.6 ps against 60.
proc branch_registers {} {
  set leaf_drivers {}
  set strays {}
  set nets [list [[ord::get_db_block] findNet clk]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set buffers 0
    set registers {}
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # The tree builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
          incr buffers
          lappend nets $output
        }
      } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        lappend registers $sink
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength $registers] == 0} continue
    if {$buffers == 0} {
      lappend leaf_drivers [$driver getInst] $net
    } elseif {$net ne [[ord::get_db_block] findNet clk]} {
      lappend strays {*}$registers
    }
  }
  foreach pin $strays {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach {inst net} $leaf_drivers {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    if {$best eq ""} {
      error "no leaf net found for [[$pin getInst] getName]"
    }
    set from [[$pin getNet] getName]
    $pin disconnect
    $pin connect $best
    puts "  [[$pin getInst] getName]/[[$pin getMTerm] getName] from branch $from to leaf [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
  }
  puts "cts: [llength $strays] registers moved from branch nets to leaf nets"
}
if {$level ne "tdec_top"} {
  branch_registers
}

# Restitch the partitions' chains along the tree
if {$level ne "tdec_top"} {
  source $project_root/flow/scan_chains.tcl
  restitch_along_tree $scan_chains
}

# Time with the built tree and port budgets measured from it
set_propagated_clock [all_clocks]
if {$level eq "tdec_top"} {
  attach_partition_clocks $partition_pins
}
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1

# Delay each listed gated tree to the registers' mean at SS. The tree builder
# balances every gated tree apart from the rest, and the R19 slice's pipe_clk
# tree, which holds most of its port registers, arrived about 65 ps before
# the mean, over the 62.5 ps port-skew bound.
proc gated_tree_offset {gate} {
  set root [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
  set nets [dict create]
  set work [list $root]
  while {[llength $work] > 0} {
    set work [lassign $work net]
    dict set nets [$net getName] 1
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend work $output
      }
    }
  }
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $nets [[$iterm getNet] getName]]} continue
    set sum [expr {$sum + [sta::time_sta_ui [dict get $corners SS]]}]
    incr count
  }
  if {$count == 0} {
    error "no register behind $gate"
  }
  return [list [expr {[sta::time_sta_ui [dict get $means SS]] - $sum / $count}] $count]
}
if {[info exists ::clock_balanced_gates]} {
  detailed_placement
  foreach gate $::clock_balanced_gates {
    lassign [gated_tree_offset $gate] offset count
    set start $offset
    set added 0
    while {$offset > 10 && $added < 8} {
      lassign [[[ord::get_db_block] findInst $gate] getLocation] x y
      insert_buffer -buffer_cell $clock_root_buffer -net [get_nets -of_objects [get_pins $gate/GCLK]] \
        -buffer_name clk_gate_delay_$added -net_name clk_gate_delay_$added \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr added
      lassign [gated_tree_offset $gate] offset count
    }
    puts [format "cts: %s, %d registers, %.1f ps before the mean at SS, %d delay buffers, now %.1f ps" \
      $gate $count $start $added $offset]
  }
  detailed_placement
}
report_corners cts_before_repair

# Repair setup, then hold at both corners, and legalize
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners cts
report_checks -path_delay max -format full_clock_expanded -digits 1 -scenes SS
report_checks -path_delay min -format full_clock_expanded -digits 1 -scenes FF
report_design_area

write_db $::env(STAGE_OUT)
