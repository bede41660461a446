# Library and database loading

set project_root [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build $::env(BUILD)
source $project_root/flow/settings.tcl
source $project_root/flow/$level/settings.tcl
set_thread_count 8

# Read the technology, cells and SRAM abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
set partitions {}
if {$level eq "tdec_top"} {
  set partitions {tdec_front tdec_slice}
}
foreach partition $partitions {
  read_lef $project_root/build/$partition/views/$partition.lef
}

# Read one corner, the slow one unless a view asks for another
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib SIMPLE_${vt}_${corner}_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}
foreach partition $partitions {
  read_liberty $project_root/build/$partition/views/${partition}_[dict get {SS slow TT typical FF fast} $corner].lib
}

# Read the previous stage
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_verilog $::env(STAGE_IN)
  link_design $level
} else {
  read_db $::env(STAGE_IN)
}

# Read the constraints and stop on any that names nothing
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $project_root/constraints/$level.sdc} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error $sdc_error
}
if {[regexp {not found} $sdc_messages]} {
  error "constraints/$level.sdc names objects that do not exist"
}
source $platform/setRC.tcl

# Route signals no higher than the level's top layer, once the floorplan has tracks
set top_layer [expr {$level eq "tdec_top" ? $top_top_layer : $partition_top_layer}]
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_bottom_layer-$top_layer -clock M4-$top_layer
}

# Estimate clock wires on M5, since the platform's clock RC is the slow M1 figure
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
