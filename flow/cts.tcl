# Clock tree and repair after it

source [file dirname [info script]]/load_corners.tcl
set block [ord::get_db_block]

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

# Build the tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $clock_buffers -root_buf $clock_root_buffer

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

# Time with the built tree and port budgets measured from it
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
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
