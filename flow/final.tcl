# Hand-off files and routed timing

source [file dirname [info script]]/load_corners.tcl
set_propagated_clock [all_clocks]
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}

# Write the database, DEF, netlist and GDS before extraction, which drops the
# router's patches
write_db $::env(STAGE_OUT)
file copy -force $::env(STAGE_OUT) $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
exec python3 $project_root/flow/gds.py $level $build/final.def $build/final.gds >@ stdout 2>@ stderr

# Extract and report routed timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
report_corners final
report_checks -path_delay max -format full_clock_expanded -digits 1 -scenes SS
report_checks -path_delay min -format full_clock_expanded -digits 1 -scenes FF
report_clock_skew -digits 1
report_design_area
