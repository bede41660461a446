# Engineering change on the routed database: the last hold, setup and slew
# misses at the extracted parasitics are repaired in place, only the new and
# resized cells are legalized, and only the nets whose pins changed are
# routed again

source [file dirname [info script]]/load_corners.tcl
set_propagated_clock [all_clocks]

source [file dirname [info script]]/eco_lib.tcl

set stage $::env(STAGE)
read_routed_parasitics $::env(STAGE_IN) $build/${stage}_before.spef
set before [eco_figures]
puts "eco: before $before"

set report [open $build/reports/${stage}_changes.txt w]
puts $report "before $before"

set block [ord::get_db_block]
set slew_pins [lsort -unique [concat [slew_violators SS] [slew_violators FF]]]
set cap_pins [lsort -unique [concat [slew_violators SS capacitance] [slew_violators FF capacitance]]]
# The first round repairs hold whenever it is under the margin. A later
# round (STAGE_ecoN) repairs only a miss that the last round's reroute left,
# and then to the margin as well: each reroute of a routed block can stop with
# DRT-1231 at an untouched pin (the front end's second round, R22, with one
# cell changed), which costs the route step a restart.
set hold_floor [expr {[regexp {_eco[0-9]+$} $stage] ? 0 : $eco_hold_margin}]
set need_hold [expr {[dict get $before FF_hold_ps] < $hold_floor || [dict get $before SS_hold_ps] < $hold_floor}]
set need_setup [expr {[dict get $before SS_setup_ps] < 0 || [dict get $before FF_setup_ps] < 0}]

if {[llength $slew_pins] == 0 && [llength $cap_pins] == 0 && !$need_hold && !$need_setup} {
  puts $report "nothing to repair"
  close $report
  report_corners eco
  write_db $::env(STAGE_OUT)
  exit
}

# Remember every instance's master, so that only changed cells are legalized
# and only their nets lose their wires
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# A level may retune its clock first (the top balances its partition clock
# taps again, flow/tdec_top/eco.tcl)
if {[info procs eco_clock_retune] ne ""} {
  eco_clock_retune $report
}

# Slew: the fast libraries bound every input pin at 320 ps, the slow ones only
# their output pins, so the flow's repair, which the slow corner's larger
# slews lead, leaves the far ends of long wires over the fast corner's limit.
# On each such net, the loads at least as far from the driver as the nearest
# pin over the limit move behind a new buffer at their centre.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc split_far_loads {net_iterms} {
  global report
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach {net violating} $net_iterms {
    # The driver is a cell's output pin or, on an input port's net, the port
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [pin_location $driver] dx dy
    } elseif {[llength [$net getBTerms]] > 0} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      error "eco: net [$net getName] has no driver"
    }
    set reach {}
    foreach iterm $violating {
      lassign [pin_location $iterm] x y
      lappend reach [expr {abs($x - $dx) + abs($y - $dy)}]
    }
    set nearest [tcl::mathfunc::min {*}$reach]
    set loads {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [pin_location $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) >= $nearest} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
          error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend loads $pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set n [llength $loads]
    # A strong low-threshold buffer: the new net has no parasitics until it
    # is routed, so the repairs below cannot see its wire. An RVT BUFx4 on
    # the front end's dm_valid enable took 186 ps once routed (R9).
    set cell [expr {$n <= 48 ? "BUFx12f_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_L"}]
    set x [expr {double($sx) / $n}]
    set y [expr {double($sy) / $n}]
    # One or two far loads sit at the end of a long wire, where a buffer at
    # their centre would take the whole wire on its input: it goes half way
    if {$n <= 2} {
      set x [expr {($x + $dx) / 2.0}]
      set y [expr {($y + $dy) / 2.0}]
    }
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    puts $report "slew net [$net getName]: $n loads behind $cell at [format {%.2f %.2f} $x $y]"
    incr count
  }
}
set net_iterms [dict create]
if {[llength $slew_pins] > 0} {
  puts $report "slew pins [llength $slew_pins]: [lrange $slew_pins 0 19]"
  foreach name $slew_pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: pin $name has no net in the database"
    }
    dict lappend net_iterms [$iterm getNet] $iterm
  }
}

# Capacitance: a driver over its limit keeps its nearer half of the loads,
# and the farther half moves behind a new buffer
if {[llength $cap_pins] > 0} {
  puts $report "capacitance pins [llength $cap_pins]: [lrange $cap_pins 0 19]"
  foreach name $cap_pins {
    set driver [sta::sta_to_db_pin [get_pins $name]]
    if {$driver eq "NULL" || [$driver getNet] eq "NULL"} {
      error "eco: pin $name has no net in the database"
    }
    lassign [pin_location $driver] dx dy
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [pin_location $iterm] x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
    }
    if {[llength $loads] == 0} {
      error "eco: capacitance pin $name drives no cell"
    }
    set loads [lsort -integer -index 0 $loads]
    dict lappend net_iterms [$driver getNet] [lindex $loads [expr {[llength $loads] / 2}] 1]
  }
}
if {[dict size $net_iterms] > 0} {
  split_far_loads $net_iterms
}
# Repair with the global routes read from the database. Where those reach
# fewer pins of a net than it has, rebuffering stops with RSZ-0074 (slice,
# R21, at a scan-in net, also after a new global route): repeat the repair
# without buffering, with sizing, swaps and buffer removal only.
proc eco_repair_timing {args} {
  if {![catch {repair_timing {*}$args} message]} {
    return
  }
  if {![string match "*RSZ-0074*" $message]} {
    error $message
  }
  puts "eco: repair_timing $args stopped: $message"
  puts "eco: repeating it with -skip_buffering"
  repair_timing {*}$args -skip_buffering
}

if {$need_setup} {
  eco_repair_timing -setup -setup_margin 0
}
if {$need_hold} {
  eco_repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
}
# A level may add hold margin of its own where its views are less exact
# than its own cells (the top, at the partitions' pins: flow/tdec_top/eco.tcl)
if {[info procs eco_extra_hold] ne ""} {
  eco_extra_hold $report
}

# Legalize only what is new or resized: every unchanged cell is locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts $report "changed or new cells [llength $changed]"

# Take the wires off every signal net that touches a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets rerouted [dict size $nets]"

# Take the wires off every scan-enable and scan-in net in the first round,
# and off every scan-enable and asynchronous reset or set net in a later one.
# With their old wires in place, the incremental route stopped with DRT-1231
# at an untouched SE pin on the slice (R9) and on the top (R10), at an
# untouched SI pin on the slice (R19), and in the second round at an
# untouched SE pin of each partition and then at a RESETN pin of the slice
# (R22). The route step restarts without the wire of any other such pin's net
# (a RESETN pin in the slice's first round in R21 and R22).
set scan_pins [expr {[regexp {_eco[0-9]+$} $stage] ? {SE RESETN SETN} : {SE SI}}]
set scan_nets 0
foreach inst [$block getInsts] {
  foreach pin $scan_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr scan_nets
    }
  }
}
puts $report "scan nets rerouted ($scan_pins pins) $scan_nets"
global_route -end_incremental

# Fill again, and hand the database to the route step (flow/eco_route.tcl),
# which flow/run.py runs in a session of its own, and then to the timing and
# swap step (flow/eco_finish.tcl)
filler_placement $filler_masters
check_placement -verbose
global_connect
close $report
write_db $build/${stage}_unrouted.odb
