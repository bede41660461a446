# ECO stage, route step: routes the nets whose wires the repair step
# (flow/eco.tcl) took off, in a session of its own that flow/run.py starts
# from the repair step's database.
#
# Where the router stops with DRT-1231 (a pin without an access point) at a
# pin whose net kept its wire, the step writes that net's name to
# STAGE_drt1231.txt and exits with code 3. flow/run.py then starts the step
# again from the same database with the net named in ECO_FREE_NETS, whose
# wires come off first. A retry in the session that had stopped, after a
# second incremental global route, came down to 1,783 markers and stayed
# there for eight iterations (slice, R21); the same nets routed from the
# start with the reset net's wire off came down to 6 in five.

source [file dirname [info script]]/load_corners.tcl
set stage $::env(STAGE)
set block [ord::get_db_block]

set free_nets [string trim [expr {[info exists ::env(ECO_FREE_NETS)] ? $::env(ECO_FREE_NETS) : ""}]]
if {$free_nets ne ""} {
  global_route -start_incremental
  foreach name $free_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco route: wire of $name taken off (DRT-1231 in an earlier attempt)"
  }
  global_route -end_incremental
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build/reports/${stage}_route_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {DRT-1231} $message]} {
    error $message
  }
  set pin [lindex [regexp -inline {Pin (\S+) does not have access point} $route_log] 1]
  set split [string last / $pin]
  set iterm "NULL"
  if {$split > 0} {
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    }
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error "eco route: DRT-1231 at '$pin', whose net has no wire to take off: $message"
  }
  set name [[$iterm getNet] getName]
  if {$name in $free_nets} {
    error "eco route: DRT-1231 again at '$pin' of $name, whose wire was taken off: $message"
  }
  set out [open $build/${stage}_drt1231.txt w]
  puts $out "$name $pin"
  close $out
  puts "eco route: DRT-1231 at $pin (net $name)"
  exit 3
}

set violations [detailed_route_num_drvs]
set report [open $build/reports/${stage}_changes.txt a]
if {$free_nets ne ""} {
  puts $report "routed without the old wires of $free_nets as well (DRT-1231 in earlier attempts)"
}
puts $report "violations $violations"
close $report
if {$violations > 0} {
  puts "WARNING: the ECO's routing left $violations violations, see $build/reports/${stage}_route_drc.rpt"
}
write_db $::env(STAGE_OUT)
