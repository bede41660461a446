# SISO slice constraints

source /opt/signoff/sdc.tcl

# The flow reads this file with no mode set, so that scan paths get hold repair
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
set period [expr {$mode eq "shift" ? 10000 : 1250}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]

# Test controls
if {$mode eq "func"} {
  # Hold scan shift and test mode off in functional mode
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Hold test mode on in shift mode. Scan enable stays free, so that its own
  # paths are timed at the shift period at which it switches.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Hold test mode off in the flow, since it changes only between tests; scan
  # enable stays free so that the shift paths get hold repair
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads. Timing views are written without a driver
# (TDEC_IDEAL_DRIVE), because write_timing_model would count its delay into
# every arc.
#
# The top drives clk from a BUFx12f tap beside the pin
# (flow/tdec_top/partition_clocks.tcl), and must keep the slew at the pin
# within the budget below (doc/budgets.rst, Clock pins). Here a BUFx4, weaker
# than the tap, with the budget at its own input stands for the tap; the views
# take the budget at the pin itself. A partition timed with a BUFx4 at clk
# and an ideal edge into it passed alone and failed flat where the top gave
# the pin 56 to 105 ps (run R10).
set clock_pin_slew 40
if {![info exists ::env(TDEC_IDEAL_DRIVE)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
    -input_transition_rise $clock_pin_slew -input_transition_fall $clock_pin_slew [get_ports clk]
} else {
  set_input_transition $clock_pin_slew [get_ports clk]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Shift mode, every port at a quarter of the period
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 2500 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 2500 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # Second budgets, from the port delays of the routed partitions and the
  # routed top (scripts/port_delays.py, doc/budgets.rst, Second budgets): on
  # each bus the slack left after both sides' needs and the top's part is
  # shared equally. The first budgets are in the comments.
  # Load and hard-decision chains from the neighbours (first: 95 in, 60 out)
  set_input_delay {*}$outside -max 566 [get_ports ld_in_*]
  set_input_delay {*}$outside -max 625 [get_ports hd_in_*]
  set_output_delay {*}$outside -max 648 [get_ports ld_out_*]
  set_output_delay {*}$outside -max 586 [get_ports hd_out_*]
  set neighbour_in [get_ports {ld_in_* hd_in_*}]
  set_input_delay {*}$outside -min 0 $neighbour_in
  set neighbour_out [get_ports {ld_out_* hd_out_*}]
  set_output_delay {*}$outside -min 0 $neighbour_out

  # Exchange, control and reset from the middle channel (first: 275 in, 240
  # out). The slice position is tied at the top and keeps the control's budget.
  set_input_delay {*}$outside -max 600 [get_ports xi_*]
  set_input_delay {*}$outside -max 545 [get_ports xo_ready]
  set_input_delay {*}$outside -max 753 [get_ports {ctl_start ctl_interleaved ctl_first ctl_tag* ctl_abort ctl_slice_id*}]
  set_input_delay {*}$outside -max 453 [get_ports rst_n]
  set_output_delay {*}$outside -max 943 [get_ports {xo_valid xo_data*}]
  set_output_delay {*}$outside -max 978 [get_ports {ctl_busy ctl_late}]
  set middle_in [get_ports {xi_* xo_ready ctl_slice_id* ctl_start ctl_interleaved ctl_first ctl_tag* ctl_abort rst_n}]
  set_input_delay {*}$outside -min 0 $middle_in
  set middle_out [get_ports {xo_valid xo_data* ctl_busy ctl_late}]
  set_output_delay {*}$outside -min 0 $middle_out

  # Scan ports at half the period
  set scan_in_ports [get_ports {scan_in* scan_en test_mode}]
  set_input_delay {*}$outside -max 625 $scan_in_ports
  set_input_delay {*}$outside -min 0 $scan_in_ports

  set_output_delay {*}$outside -max 625 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}

# Scan enable changes only while the clocks run at the 10 ns shift period.
# Shift mode times its paths at that period, and the flow, which runs at the
# core period, gives them eight core cycles.
if {$mode eq "flow"} {
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
}
