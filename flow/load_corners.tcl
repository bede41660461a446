# Two-corner loading for the stages after placement

set project_root [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build $::env(BUILD)
source $project_root/flow/settings.tcl
source $project_root/flow/$level/settings.tcl
source $project_root/flow/route_settings.tcl
set_thread_count $route_threads($level)

# Read the slow and fast corners; the SRAMs have one typical view, which the
# constraints derate both ways
set corners {SS FF}
define_corners {*}$corners
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set partitions [expr {$level eq "tdec_top" ? {tdec_front tdec_slice} : {}}]
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib SIMPLE_${vt}_${corner}_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[subst $group]
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
  foreach partition $partitions {
    read_liberty -corner $corner $project_root/build/$partition/views/${partition}_[dict get {SS slow FF fast} $corner].lib
  }
}
read_db $::env(STAGE_IN)

# Read the constraints, as after the tree once one is built, and stop on any
# that names nothing
proc read_constraints {} {
  global project_root level
  sta::redirect_string_begin
  set failed [catch {read_sdc $project_root/constraints/$level.sdc} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $message
  }
  if {[regexp {not found} $messages]} {
    error "constraints/$level.sdc names objects that do not exist"
  }
}
set ::clock_tree_built [expr {$::env(STAGE) ni {11_cts 10_cts}}]
read_constraints
source $platform/setRC.tcl

set top_layer [expr {$level eq "tdec_top" ? $top_top_layer : $partition_top_layer}]
set_routing_layers -signal $signal_bottom_layer-$top_layer -clock M4-$top_layer
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Report setup and hold at both corners
proc report_corners {tag} {
  global build
  set report [open $build/reports/$tag.txt w]
  foreach corner {SS FF} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    puts "$tag $corner setup [format %.1f $setup] ps hold [format %.1f $hold] ps"
    puts $report "${corner}_setup_ps $setup"
    puts $report "${corner}_hold_ps $hold"
  }
  puts $report "tns_ps [sta::total_negative_slack_cmd max]"
  close $report
  report_tns -digits 1
}
