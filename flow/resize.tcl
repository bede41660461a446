# Placement repair

source [file dirname [info script]]/load.tcl
estimate_parasitics -placement

# Fix slew, capacitance, fanout and long wires, then setup
repair_design
repair_timing -setup -setup_margin 0 -max_utilization 70

report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)
