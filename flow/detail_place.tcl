# Detailed placement and placed timing

source [file dirname [info script]]/load.tcl

# Release the hold-buffer strips, which the legalizer would take as full blockages
foreach strip [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $strip
}

# Legalize, then check every cell and supply pin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "  unconnected supply: [$inst getName]/[[$term getMTerm] getName]"
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "$unpowered supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Report placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

set report [open $build/reports/placed_timing.txt w]
puts $report "wns_ps [sta::worst_slack_cmd max]"
puts $report "tns_ps [sta::total_negative_slack_cmd max]"
close $report

# Write the placed netlist for the own checks
write_verilog [file rootname $::env(STAGE_OUT)].v

write_db $::env(STAGE_OUT)
