# Top placement repair

source [file dirname [info script]]/../load.tcl
estimate_parasitics -placement

# Fix slew, capacitance, fanout and long wires, then setup. The partitions
# count as used area, so the channels get no utilization cap here
repair_design
repair_timing -setup -setup_margin 0

report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)
