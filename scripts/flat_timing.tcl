# Flat engine timing

# Take the session's settings from the driver
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set spef_read [expr {$::env(FLAT_TOP_SPEF) ne ""}]
set ideal_clocks [expr {$::env(FLAT_IDEAL_CLOCKS) eq "1"}]
set wires [expr {$spef_read ? "extracted" : "ideal wires, not sign-off"}]
set clocks [expr {$ideal_clocks ? "ideal clocks, not sign-off" : "propagated"}]
set errors {}
puts "flat timing: mode $mode, corner $corner, $wires, $clocks"

proc stop_on_errors {} {
  foreach message $::errors {
    puts "flat timing: ERROR $message"
  }
  if {[llength $::errors]} {
    exit 1
  }
}

proc elapsed {} {
  format "%.0f s" [expr {([clock milliseconds] - $::start) / 1000.0}]
}
set start [clock milliseconds]

# Read the corner's cells, and the SRAMs' typical view
suppress_msg 1212
set lib_dir $::env(FLAT_LIB_DIR)
set liberty_copies [file dirname $::env(FLAT_SUMMARY)]/liberty
file mkdir $liberty_copies
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }

  # Read the sequential cells from a copy without the condition on the clock
  # gates' falling-only arc. With ENA or SE held at 1 (scan_en in shift) it
  # disables the gate's default arc as well, and OpenSTA would then leave
  # every gated register unclocked.
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set channel [open $lib_dir/$name]
  set text [read $channel]
  close $channel
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "$name has no clock gate arc to correct"
  }
  set channel [open $liberty_copies/${mode}_$name w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $liberty_copies/${mode}_$name
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}
puts "libraries read ([elapsed])"

# Read each level's netlist and link the top
foreach level {FLAT_SLICE FLAT_FRONT FLAT_TOP} {
  read_verilog $::env($level)
}
sta::redirect_string_begin
link_design tdec_top
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
puts "linked tdec_top ([elapsed])"

# Stop on any black box but the physical-only cells, and on any connection
# to a port that the module lacks, because both link silently and drop paths
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $link_messages] {
  if {![string match TAPCELL_* $module] && ![string match FILLER* $module] && ![string match DECAP* $module]} {
    lappend errors "the netlists do not define $module"
  }
}
foreach {line instance port} [regexp -all -inline -line {instance (\S+) port (\S+) not found} $link_messages] {
  lappend errors "$instance connects $port, which its module does not have"
}
set partitions {u_front tdec_front u_slice0 tdec_slice u_slice1 tdec_slice u_slice2 tdec_slice u_slice3 tdec_slice}
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] == 0 || [get_property $cell ref_name] ne $module} {
    lappend errors "the top has no $module instance $instance"
  }
}
stop_on_errors

# Read one SPEF with its own divider, and stop on names that the netlist lacks
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set spef_messages [sta::redirect_string_end]
  sta::set_path_divider /
  set warnings [regexp -all -inline -line {^Warning.*$} $spef_messages]
  foreach warning [lrange $warnings 0 19] {
    puts $warning
  }
  if {$failed} {
    error "read_spef $args $file: $message"
  }
  set unknown [lsearch -all -inline $warnings {*not found*}]
  if {[llength $unknown]} {
    error "$file does not match the netlist ([llength $unknown] names not found, read_spef $args): [lindex $unknown 0]"
  }
}

# Read the top's parasitics, then each partition copy's under its instance.
# They are read once, ahead of the constraints, so that the clock arrival
# that the constraints ask for sees the wires. A second read_spef -path adds
# to the stitched nets instead of replacing them (twice the wire capacitance).
if {$spef_read} {
  read_parasitics $::env(FLAT_TOP_SPEF)
  read_parasitics $::env(FLAT_FRONT_SPEF) -path u_front
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_parasitics $::env(FLAT_SLICE_SPEF) -path $instance
  }
  puts "parasitics read ([elapsed])"
}

# Read the top constraints in this mode, and stop on any name that matches nothing
set ::env(SIGNOFF_MODE) $mode
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $::env(FLAT_SDC)} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error "read_sdc: $sdc_error"
}
if {[regexp -line {^.*not found.*$} $sdc_messages found]} {
  error "$::env(FLAT_SDC) names an object that does not exist: $found"
}

# Derate the SRAMs as the partitions do, because they have a typical view
# only and the top constraints, which see no SRAM, carry no such derate
set srams [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# Propagate the clocks unless the netlists have no tree yet, and time
# recovery, removal and clock gating as sign-off does
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Check that every loaded net carries parasitics, and name the SPEF that
# misses it. A driver without a load (an unused SRAM output) may have none.
proc loaded {driver} {
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    return 1
  }
  set connected [$pin connected_pin_iterator]
  set found 0
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      set found 1
    }
  }
  $connected finish
  return $found
}
if {$spef_read} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation "\n"] {
    set driver [string trim $line]
    if {$driver eq "" || [string match Found* $driver] || ![loaded $driver]} {
      continue
    }
    set level top
    regexp {^(u_front|u_slice[0-3])/} $driver -> level
    dict incr missing $level
    if {[dict get $missing $level] <= 10} {
      puts "no parasitics: $driver"
    }
  }
  dict for {level count} $missing {
    lappend errors "$count drivers in $level have no parasitics"
  }
  puts "parasitic annotation: [join [regexp -all -inline -line {^Found.*$} $annotation] {, }]"
}

# Group the partition ports into buses by name. A chain link is timed through
# the receiver's pins alone, because OpenSTA matches only one -through on a
# wire that crosses both partitions' pins.
set buses {}
foreach {from to} {u_front u_slice0 u_slice0 u_slice1 u_slice1 u_slice2 u_slice2 u_slice3} {
  lappend buses load $from $to $to/ld_in_* $from/ld_out_*
}
foreach {from to} {u_slice3 u_slice2 u_slice2 u_slice1 u_slice1 u_slice0 u_slice0 u_front} {
  lappend buses hard_decision $from $to $to/hd_in_* $from/hd_out_*
}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  lappend buses exchange_out $slice top "$slice/xo_valid $slice/xo_data*" {}
  lappend buses exchange_in top $slice "$slice/xi_* $slice/xo_ready" {}
  lappend buses control top $slice "$slice/ctl_start $slice/ctl_interleaved $slice/ctl_first $slice/ctl_tag* $slice/ctl_abort" {}
  lappend buses status $slice top "$slice/ctl_busy $slice/ctl_late" {}
}
lappend buses control top u_front "u_front/ctl_accept u_front/ctl_nat_start u_front/ctl_a_free u_front/ctl_final u_front/ctl_final_iter* u_front/ctl_slice_busy*" {}
lappend buses status u_front top "u_front/ctl_blk_* u_front/ctl_p2_ready u_front/ctl_crc_* u_front/ctl_out_free" {}
lappend buses demapper top u_front u_front/dm_* {}
lappend buses decoded u_front top u_front/dec_* {}
foreach {instance module} $partitions {
  lappend buses reset top $instance $instance/rst_n {}
}

# Time the scan links in shift only, because in func the top's own scan
# muxes block some of them and the rest reach scan inputs that func ignores.
# In shift the same muxes block the functional buses into registers with a
# reset, so there only the scan links and resets must have paths.
set scan_pins {}
foreach {instance module} $partitions {
  lappend scan_pins $instance/scan_in* $instance/scan_out*
  if {$mode eq "shift"} {
    lappend buses scan_in top $instance $instance/scan_in* {}
    lappend buses scan_out $instance top $instance/scan_out* {}
  }
}

# Check that every partition port lies on a bus, except the clock, the test
# controls held by case analysis, the tied slice position and the chains'
# open east ends
set grouped {}
foreach {bus from to through covered} $buses {
  foreach pattern [concat $through $covered] {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      lappend errors "bus $bus from $from to $to: no pin matches $pattern"
    }
    foreach pin $pins {
      dict set grouped [get_full_name $pin] 1
    }
  }
}
foreach pin [get_pins $scan_pins] {
  dict set grouped [get_full_name $pin] 1
}
foreach {instance module} $partitions {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $instance/] end]
    if {[dict exists $grouped $name] || [regexp {^(clk|scan_en|test_mode|ctl_slice_id\[\d+\])$} $port]} {
      continue
    }
    if {$instance eq "u_slice3" && [regexp {^(ld_out|hd_in)_} $port]} {
      continue
    }
    lappend errors "port $name belongs to no bus"
  }
}
stop_on_errors

# Find the worst path of one kind, through a group of pins
proc worst {side through} {
  set through_args {}
  if {$through ne ""} {
    set through_args [list -through [get_pins $through]]
  }
  set worst_end {}
  foreach path_end [find_timing_paths -path_delay $side {*}$through_args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst_end eq "" || [$path_end slack] < [$worst_end slack]} {
      set worst_end $path_end
    }
  }
  return $worst_end
}

proc slack_ps {path_end} {
  format %.1f [sta::time_sta_ui [$path_end slack]]
}

# Time the whole engine, then each bus
set summary [open $::env(FLAT_SUMMARY) w]
set paths [open $::env(FLAT_PATHS) w]
puts $summary [join {mode corner bus from to setup_ps hold_ps setup_endpoint hold_endpoint wires clocks} \t]
lappend buses all - - {} {}
foreach {bus from to through covered} $buses {
  set fields [list $mode $corner $bus $from $to]
  set endpoints {}
  foreach side {max min} {
    set path_end [worst $side $through]
    if {$path_end eq ""} {
      set message "bus $bus from $from to $to has no [dict get {max setup min hold} $side] path"
      if {$mode eq "func" || $bus in {scan_in scan_out reset all}} {
        lappend errors $message
      } else {
        puts "$message, as expected where scan_en selects the scan input"
      }
      lappend fields none
      lappend endpoints -
      continue
    }
    lappend fields [slack_ps $path_end]
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
    puts $paths "# $bus $from $to [dict get {max setup min hold} $side], $wires, $clocks"
    sta::redirect_string_begin
    sta::report_path_end $path_end
    puts $paths [sta::redirect_string_end]
  }
  puts $summary [join [concat $fields $endpoints [list $wires $clocks]] \t]
  puts [format "%-14s %-9s %-9s setup %8s  hold %8s ps  (%s, %s)" $bus $from $to {*}[lrange $fields 5 6] $wires $clocks]
}
close $summary
close $paths
puts "timed ([elapsed])"

stop_on_errors
