# Filler and detailed routing

source [file dirname [info script]]/load_corners.tcl
set_propagated_clock [all_clocks]

# Fill the rows before routing, so that no filler lands against a routed wire
filler_placement $filler_masters
check_placement -verbose
global_connect

# Route, then check that nothing is left open
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
if {![grt::have_routes]} {
  error "no global routes"
}
# Keep a routed database with violations left, so that the later stages and
# sign-off show them; the report gives their count
set violations [detailed_route_num_drvs]
set report [open $build/reports/detail_route.txt w]
puts $report "violations $violations"
close $report
if {$violations > 0} {
  puts "WARNING: detailed routing left $violations violations, see $build/reports/route_drc.rpt"
}
check_antennas

write_db $::env(STAGE_OUT)
