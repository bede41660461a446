# Report of the scan-enable paths of the top in shift mode, into the flops of
# each clock, from the top's sign-off folder (its layout and extracted
# parasitics) and the project's constraints. A report only: it judges nothing.
#
# Run as: CORNER=SS openroad -no_init -no_splash -exit scripts/scan_en_shift.tcl
# (CORNER is SS, TT or FF; SIGNOFF_DIR defaults to build/signoff/tdec_top)

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "$root/build/signoff/tdec_top"}]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

suppress_message STA 1212
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # The platform ships a later SIMPLE RVT FF table beside the one that the
    # flow and sign-off read: take the earliest date
    set found [lsort [glob -nocomplain $platform/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
    if {![llength $found]} {
      error "scan_en_shift: no Liberty file for $group $flavour $corner"
    }
    puts "liberty: [file tail [lindex $found 0]]"
    read_liberty [lindex $found 0]
  }
}
foreach partition {tdec_slice tdec_front} {
  read_liberty $root/build/$partition/views/${partition}_$role.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/$macro.lib
}
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
set ::env(SIGNOFF_CORNER) $corner
read_sdc $root/constraints/tdec_top.sdc

foreach clock {ring_clk clk} {
  foreach side {min max} {
    puts "=== scan_en into the $clock flops, shift, $corner, [dict get {min hold max setup} $side]"
    report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side -format end -group_path_count 3
  }
}
