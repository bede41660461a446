# Partition port delays

set project_root [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set database $::env(ODB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "global_routing"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$project_root/build/port_delays/$level"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project_root/constraints/$level.sdc"}]
set errors {}

proc stop {message} {
  puts "port delays: ERROR $message"
  exit 1
}

proc stop_on_errors {} {
  foreach message $::errors {
    puts "port delays: ERROR $message"
  }
  if {[llength $::errors]} {
    exit 1
  }
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Port groups, as the constraints and the budget table name them. Each entry
# is group, direction, budgeted (1) or kept at its rule (0), and patterns.
set groups(tdec_slice) {
  ld_in        input  1 {ld_in_*}
  hd_in        input  1 {hd_in_*}
  ld_out       output 1 {ld_out_*}
  hd_out       output 1 {hd_out_*}
  xi           input  1 {xi_*}
  xo_ready     input  1 {xo_ready}
  ctl_in       input  1 {ctl_start ctl_interleaved ctl_first ctl_tag* ctl_abort}
  ctl_slice_id input  1 {ctl_slice_id*}
  rst_n        input  1 {rst_n}
  xo           output 1 {xo_valid xo_data*}
  ctl_out      output 1 {ctl_busy ctl_late}
  scan_in      input  0 {scan_in*}
  scan_out     output 0 {scan_out*}
  test         input  0 {scan_en test_mode}
  clock        input  0 {clk}
}
set groups(tdec_front) {
  dm_in        input  1 {dm_valid dm_data*}
  dm_ready     output 1 {dm_ready}
  dec_ready    input  1 {dec_ready}
  dec_out      output 1 {dec_valid dec_data* dec_last dec_crc_ok dec_iter*}
  hd_in        input  1 {hd_in_*}
  ld_out       output 1 {ld_out_*}
  ctl_in       input  1 {ctl_accept ctl_nat_start ctl_a_free ctl_final ctl_final_iter* ctl_slice_busy*}
  rst_n        input  1 {rst_n}
  ctl_out      output 1 {ctl_blk_* ctl_p2_ready ctl_crc_* ctl_out_free}
  scan_in      input  0 {scan_in*}
  scan_out     output 0 {scan_out*}
  test         input  0 {scan_en test_mode}
  clock        input  0 {clk}
}

# The top's side of each bus, by partition pin. A wire group runs from
# another partition's output, a register group from a top register, and a
# port group from or to a die pin. Skipped pins are chain outputs, which
# their receiving pins cover, open chain ends, tied pins, scan and clocks,
# and the supply pins, which the timing views list as inputs.
set top_groups {
  ld_front     wire     {u_slice0/ld_in_*}
  ld_slice     wire     {u_slice1/ld_in_* u_slice2/ld_in_* u_slice3/ld_in_*}
  hd_slice     wire     {u_slice0/hd_in_* u_slice1/hd_in_* u_slice2/hd_in_*}
  hd_front     wire     {u_front/hd_in_*}
  xi           register {u_slice*/xi_*}
  xo_ready     register {u_slice*/xo_ready}
  ctl_slice    register {u_slice*/ctl_start u_slice*/ctl_interleaved u_slice*/ctl_first u_slice*/ctl_tag* u_slice*/ctl_abort}
  rst_slice    register {u_slice*/rst_n}
  xo           register {u_slice*/xo_valid u_slice*/xo_data*}
  status_slice register {u_slice*/ctl_busy u_slice*/ctl_late}
  ctl_front    register {u_front/ctl_accept u_front/ctl_nat_start u_front/ctl_a_free u_front/ctl_final u_front/ctl_final_iter* u_front/ctl_slice_busy*}
  rst_front    register {u_front/rst_n}
  status_front register {u_front/ctl_blk_* u_front/ctl_p2_ready u_front/ctl_crc_* u_front/ctl_out_free}
  dm_in        port     {u_front/dm_valid u_front/dm_data*}
  dm_ready     port     {u_front/dm_ready}
  dec_ready    port     {u_front/dec_ready}
  dec_out      port     {u_front/dec_valid u_front/dec_data* u_front/dec_last u_front/dec_crc_ok u_front/dec_iter*}
  skipped      -        {u_front/ld_out_* u_slice*/ld_out_* u_slice*/hd_out_* u_slice3/hd_in_* u_slice*/ctl_slice_id* u_*/scan_* u_*/test_mode u_*/clk}
  supplies     -        {u_*/VDD u_*/VSS}
}
set partitions {u_front u_slice0 u_slice1 u_slice2 u_slice3}
if {$level ne "tdec_top" && ![info exists groups($level)]} {
  stop "LEVEL must be tdec_slice, tdec_front or tdec_top, not $level"
}

# Check the inputs before the long reads
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $lib_dir/asap7sc7p5t_$group
  }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  lappend libraries $lib_dir/$master.lib
}
if {$level eq "tdec_top"} {
  set view [dict get {SS slow FF fast} $corner]
  foreach partition {tdec_front tdec_slice} {
    lappend libraries $project_root/build/$partition/views/${partition}_$view.lib
  }
}
foreach file [concat [list $database $sdc] $libraries [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    stop "missing file $file"
  }
}
if {$spef eq "" && $estimate ni {global_routing placement}} {
  stop "ESTIMATE must be global_routing or placement, not $estimate"
}
if {$spef eq ""} {
  set parasitics "[string map {_ -} $estimate] estimate"
  puts "port delays: $level from $database, parasitics estimated from its [string map {global_routing {global routes} placement placement} $estimate] (development figures, not the routed SPEF)"
} else {
  set parasitics "extracted"
  puts "port delays: $level from $database with $spef"
}
puts "port delays: corner $corner, mode func, propagated clocks"
file mkdir $out
set_thread_count $threads
set start [clock milliseconds]
proc elapsed {} {
  format "%.0f s" [expr {([clock milliseconds] - $::start) / 1000.0}]
}

# Read the corner's cells and the SRAMs' typical view
source $platform/liberty_suppressions.tcl
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $database
source $platform/setRC.tcl
puts "database read ([elapsed])"

# Annotate the wires before the constraints, so that the mean clock arrival
# that they ask for sees them
proc annotate {} {
  if {$::spef eq ""} {
    if {[catch {estimate_parasitics -$::estimate} message]} {
      stop "estimate_parasitics -$::estimate on $::database: $message"
    }
  } else {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::spef] 1]
    sta::redirect_string_begin
    set failed [catch {read_spef $::spef} message]
    set messages [sta::redirect_string_end]
    sta::set_path_divider /
    if {$failed} {
      stop "read_spef $::spef: $message"
    }
    set unknown [regexp -all -inline -line {^Warning.*not found.*$} $messages]
    if {[llength $unknown]} {
      stop "$::spef does not match the database ([llength $unknown] names not found): [lindex $unknown 0]"
    }
  }
}
annotate

# Read the functional constraints as sign-off does, after the tree
set ::env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  stop "read_sdc: $sdc_error"
}
if {[regexp -line {^.*not found.*$} $sdc_messages found]} {
  stop "$sdc names an object that does not exist: $found"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Annotate again, because the timer keeps the reduced nets from before the
# constraints' set_load
annotate
puts "constraints read ([elapsed])"

# Stop on any loaded net without parasitics. A driver without a load (an
# unused SRAM output) may have none.
proc loaded {driver} {
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $driver]] {
      if {[$load is_load]} {
        return 1
      }
    }
    return [expr {[get_ports -quiet $driver] eq ""}]
  }
  set found 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      set found 1
    }
  }
  $connected finish
  return $found
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver] || [string match Report* $driver] || ![loaded $driver]} {
    continue
  }
  incr unannotated
  if {$unannotated <= 10} {
    puts "no parasitics: $driver"
  }
}
if {$unannotated} {
  stop "$unannotated loaded nets have no parasitics"
}
puts "parasitic annotation: [join [regexp -all -inline -line {^Found.*$} $annotation] {, }]"

# Take the earliest or latest arrival at a pin, of either edge
proc arrival {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {$value ne "" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

# Find the partition output that the latest or earliest path to a pin comes from
proc partition_driver {pin side} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  foreach other [lrange [$path pins] 1 end] {
    set instance [$other instance]
    if {$instance ne "NULL" && [get_full_name $instance] in $::partitions && [get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

# Time the top's side of every bus. The top's part toward a partition input
# is the arrival at the pin less the reference register's clock, and after a
# partition output it is the period less the uncertainty, the slack and the
# arrival at the pin. A die pin's own budget is left out of both, and a wire
# between partitions is the arrival at the receiving pin less the arrival at
# the sending one.
proc measure_top {} {
  global top_groups out level period uncertainty budget reference parasitics database errors
  set pin_ref [set ::clock_arrival::chosen($reference)]
  set late [get_property $pin_ref arrival_max_rise]
  set early [get_property $pin_ref arrival_min_rise]

  # Sort every partition pin into exactly one group
  foreach {group kind patterns} $top_groups {
    set members($group) {}
    foreach pattern $patterns {
      set pins [get_pins -quiet $pattern]
      if {[llength $pins] == 0} {
        lappend errors "group $group: no pin matches $pattern"
      }
      foreach pin $pins {
        set name [get_full_name $pin]
        if {[info exists owner($name)]} {
          lappend errors "pin $name is in both $owner($name) and $group"
          continue
        }
        set owner($name) $group
        lappend members($group) $pin
      }
    }
  }
  foreach instance $::partitions {
    foreach pin [get_pins $instance/*] {
      if {![info exists owner([get_full_name $pin])] && [get_property $pin direction] ni {power ground}} {
        lappend errors "pin [get_full_name $pin] ([get_property $pin direction]) belongs to no group"
      }
    }
  }
  stop_on_errors

  set pin_table [open $out/ports.tsv w]
  puts $pin_table [join {level group pin direction top_ps from shortest_ps shortest_from} \t]
  set table [open $out/groups.tsv w]
  puts $table [join {level group kind pins timed top_ps worst_pin worst_from shortest_ps shortest_pin shortest_from period_ps setup_uncertainty_ps hold_uncertainty_ps parasitics database} \t]
  puts [format "%-13s %-9s %5s %5s %8s %8s  %s" group kind pins timed top short "worst pin"]
  foreach {group kind patterns} $top_groups {
    if {$kind eq "-"} {
      continue
    }
    set worst {- - -}
    set shortest {- - -}
    set timed 0
    foreach pin $members($group) {
      set name [get_full_name $pin]
      set port [lindex [split $name /] end]
      set direction [get_property $pin direction]
      set long [arrival $pin max]
      set short [arrival $pin min]
      if {$long eq "" || $short eq ""} {
        lappend errors "pin $name of group $group has no arrival"
        continue
      }
      set from_long -
      set from_short -
      if {$kind eq "wire"} {
        set from_long [partition_driver $pin max]
        set from_short [partition_driver $pin min]
        if {$from_long eq "" || $from_short eq ""} {
          lappend errors "pin $name of group $group is not driven from a partition"
          continue
        }
        set part [expr {$long - [arrival $from_long max]}]
        set least [expr {$short - [arrival $from_short min]}]
        set from_long [get_full_name $from_long]
        set from_short [get_full_name $from_short]
      } elseif {$direction eq "input"} {
        if {[partition_driver $pin max] ne ""} {
          lappend errors "pin $name of group $group is driven from a partition"
          continue
        }
        set outside_max [expr {$kind eq "port" ? $budget($port,max) : 0.0}]
        set outside_min [expr {$kind eq "port" ? $budget($port,min) : 0.0}]
        set part [expr {$long - $late - $outside_max}]
        set least [expr {$short - $early - $outside_min}]
      } else {
        set setup_slack [get_property $pin slack_max]
        set hold_slack [get_property $pin slack_min]
        if {$setup_slack eq "" || $hold_slack eq "" || abs($setup_slack) > 1e6 || abs($hold_slack) > 1e6} {
          lappend errors "pin $name of group $group has no timed path"
          continue
        }
        set outside_max [expr {$kind eq "port" ? $budget($port,max) : 0.0}]
        set outside_min [expr {$kind eq "port" ? $budget($port,min) : 0.0}]
        set part [expr {$period - $uncertainty(setup) - $setup_slack - ($long - $late) - $outside_max}]
        set least [expr {$hold_slack + $uncertainty(hold) - ($short - $early) - $outside_min}]
      }
      incr timed
      set part [format %.1f $part]
      set least [format %.1f $least]
      puts $pin_table [join [list $level $group $name $direction $part $from_long $least $from_short] \t]
      if {[lindex $worst 0] eq "-" || $part > [lindex $worst 0]} {
        set worst [list $part $name $from_long]
      }
      if {[lindex $shortest 0] eq "-" || $least < [lindex $shortest 0]} {
        set shortest [list $least $name $from_short]
      }
    }
    if {$timed == 0} {
      lappend errors "group $group has no timed pin"
    }
    puts $table [join [concat [list $level $group $kind [llength $members($group)] $timed] $worst $shortest \
      [list $period $uncertainty(setup) $uncertainty(hold) $parasitics $database]] \t]
    puts [format "%-13s %-9s %5d %5d %8s %8s  %s" $group $kind [llength $members($group)] $timed [lindex $worst 0] [lindex $shortest 0] [lindex $worst 1]]
  }
  close $pin_table
  close $table
  puts "port delays: wrote $out/groups.tsv and $out/ports.tsv ([elapsed])"
  stop_on_errors
}

# Take the budgets and uncertainty as read back from the constraints
set written $out/constraints_as_read.sdc
write_sdc -digits 4 $written
set channel [open $written]
set text [read $channel]
close $channel
foreach {line side value} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) (\S+) } $text] {
  set uncertainty($side) $value
}
foreach {line kind value limit names} [regexp -all -inline -line {^set_(input|output)_delay (\S+) .*-(min|max) .*\[get_ports \{(.+)\}\]\s*$} $text] {
  foreach name $names {
    set budget($name,$limit) [format %.1f $value]
  }
}
if {![info exists uncertainty(setup)] || ![info exists uncertainty(hold)]} {
  stop "the constraints as read give no setup and hold uncertainty"
}
if {![regexp -line {^create_clock -name clk -period (\S+) } $text -> period]} {
  stop "the constraints as read give no period for clk"
}
set reference [lindex [array names ::clock_arrival::chosen clk,*] 0]
set period [format %.1f $period]
set uncertainty(setup) [format %.1f $uncertainty(setup)]
set uncertainty(hold) [format %.1f $uncertainty(hold)]
puts "period $period ps, uncertainty $uncertainty(setup) / $uncertainty(hold) ps, reference [string range $reference 4 end], mean arrival [format %.1f [mean_clock_arrival clk]] ps"

if {$level eq "tdec_top"} {
  measure_top
  exit 0
}

# Sort every port into exactly one group
foreach {group direction budgeted patterns} $groups($level) {
  set members($group) {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      lappend errors "group $group: no port matches $pattern"
    }
    foreach port $ports {
      set name [get_full_name $port]
      if {[info exists owner($name)]} {
        lappend errors "port $name is in both $owner($name) and $group"
        continue
      }
      set owner($name) $group
      lappend members($group) $name
      if {[get_property $port direction] ne $direction} {
        lappend errors "port $name of group $group is an [get_property $port direction], not an $direction"
      }
    }
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![info exists owner($name)] && [get_property $port direction] ni {power ground}} {
    lappend errors "port $name belongs to no group"
  }
}
stop_on_errors

# Find the worst path end of one kind through a port, over every path group
proc worst_end {port direction side} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach path_end [find_timing_paths $through [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Time every port. The need of a port is the part of the period that the
# partition uses beyond its pin, counted from the register that the
# constraints put at the mean clock arrival, so it is the period less the
# uncertainty, the slack and the -max budget. The shortest delay is the hold
# slack less the -min budget plus the hold uncertainty.
set port_table [open $out/ports.tsv w]
puts $port_table [join {level group port direction budget_max_ps need_ps setup_slack_ps setup_check setup_far_end budget_min_ps shortest_ps hold_slack_ps hold_check hold_far_end} \t]
foreach {group direction budgeted patterns} $groups($level) {
  set result($group) {}
  foreach name $members($group) {
    set fields [list $level $group $name $direction]
    foreach side {max min} {
      set path_end [worst_end $name $direction $side]
      if {$path_end eq ""} {
        lappend fields - - - - -
        continue
      }
      set slack [ps [$path_end slack]]
      set role [$path_end check_role]
      if {$direction eq "input"} {
        set far [get_full_name [$path_end pin]]
      } else {
        set far [get_full_name [[[$path_end path] start_path] pin]]
      }
      if {![info exists budget($name,$side)]} {
        lappend errors "port $name has a $side path but no $side delay in the constraints"
        lappend fields - - - - -
        continue
      }
      set delay $budget($name,$side)
      if {$side eq "max"} {
        set internal [format %.1f [expr {$period - $uncertainty(setup) - $slack - $delay}]]
      } else {
        set internal [format %.1f [expr {$slack - $delay + $uncertainty(hold)}]]
      }
      lappend fields $delay $internal $slack $role $far
      dict set result($group) $name $side [list $delay $internal $slack $far]
    }
    puts $port_table [join $fields \t]
  }
  set count [llength $members($group)]
  set timed [llength [dict keys $result($group)]]
  puts [format "  %-13s %-6s %4d ports, %4d timed (%s)" $group $direction $count $timed [elapsed]]
  if {$budgeted && $timed == 0} {
    lappend errors "group $group has no timed path"
  }
}
close $port_table

# Sum up each group: the largest need and the smallest shortest delay
set table [open $out/groups.tsv w]
puts $table [join {level group direction ports timed budgeted budget_max_ps need_ps setup_slack_ps worst_port worst_far_end budget_min_ps shortest_ps hold_slack_ps shortest_port shortest_far_end period_ps setup_uncertainty_ps hold_uncertainty_ps parasitics database} \t]
puts [format "%-13s %-6s %5s %6s %8s %8s %8s %8s  %s" group dir ports budget need slack short hold "worst port"]
foreach {group direction budgeted patterns} $groups($level) {
  set worst_port -
  set shortest_port -
  dict for {name sides} $result($group) {
    if {[dict exists $sides max] && ($worst_port eq "-" || [lindex [dict get $sides max] 1] > [lindex $worst 1])} {
      set worst_port $name
      set worst [dict get $sides max]
    }
    if {[dict exists $sides min] && ($shortest_port eq "-" || [lindex [dict get $sides min] 1] < [lindex $shortest 1])} {
      set shortest_port $name
      set shortest [dict get $sides min]
    }
  }
  if {$worst_port eq "-"} {
    set worst {- - - -}
  }
  if {$shortest_port eq "-"} {
    set shortest {- - - -}
  }
  lassign $worst budget_max need setup_slack worst_far
  lassign $shortest budget_min short hold_slack short_far
  set timed [llength [dict keys $result($group)]]
  puts $table [join [list $level $group $direction [llength $members($group)] $timed $budgeted \
    $budget_max $need $setup_slack $worst_port $worst_far $budget_min $short $hold_slack $shortest_port $short_far \
    $period $uncertainty(setup) $uncertainty(hold) $parasitics $database] \t]
  puts [format "%-13s %-6s %5d %6s %8s %8s %8s %8s  %s" $group $direction [llength $members($group)] $budget_max $need $setup_slack $short $hold_slack $worst_port]
}
close $table
puts "port delays: wrote $out/groups.tsv and $out/ports.tsv ([elapsed])"
stop_on_errors
