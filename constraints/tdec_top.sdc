# Engine top constraints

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

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Bound the ring-to-core crossing to one core period each way, since only the
# synchronizers and the held data that their request qualifies cross. In
# shift, where both clocks run at the shift period, the core period is that
# period, and the bound also holds the paths that scan enable and the reset
# bypass take into the other clock's registers (see below).
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold between the asynchronous clocks, which have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
if {$mode eq "func"} {
  # Hold scan shift and the reset bypass off in functional mode
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Hold the reset bypass on in shift mode. Scan enable stays free, so that
  # its own paths into both clocks' flops are timed at the shift period at
  # which it switches.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Hold test mode off in the flow, since it changes only between tests; scan
  # enable stays free so that the shift paths get hold repair
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads. Timing views are written without the driver, because
# write_timing_model would count its delay into every arc.
if {![info exists ::env(TDEC_IDEAL_DRIVE)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# The flow reads these constraints before the parasitics, with the slow and
# the fast corner loaded, and at_mean_arrival then names the register nearest
# the mean at both on unextracted wires. Sign-off loads one corner and its
# extraction. On R16 the flow's register (u_core_reset.stage1) was clocked
# 14.3 ps after the fast corner's mean once the routed wires were read, and
# sign-off's 8.6 ps before it, so the flow repaired hold from the core inputs
# against an input 22 ps later than sign-off times, and removal at
# u_core_reset.stage2 missed by 14.8 ps in shift. In the flow, the core
# inputs' minimum delays move earlier by the named register's largest
# lateness against a corner's mean, less 10 ps for the register that
# sign-off may name; the top's ECO stage applies this again once it has read
# the extracted wires (flow/tdec_top/eco.tcl).
proc flow_core_input_hold {} {
  if {![info exists ::clock_arrival::chosen]} {
    return 0.0
  }
  set names [array names ::clock_arrival::chosen clk,*]
  if {[llength $names] != 1} {
    error "flow_core_input_hold: [llength $names] registers named for clk"
  }
  set pin $::clock_arrival::chosen([lindex $names 0])
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]
  set offset -10.0
  dict for {corner mean} $means {
    set offset [expr {min($offset, -10.0 + [sta::time_sta_ui [expr {$mean - [dict get $arrivals $corner]}]])}]
  }
  set_input_delay -clock clk -reference_pin $pin -min $offset \
    [get_ports {rst_n dm_valid dm_data* dec_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  # Scan enable keeps its second delay, referred to ring_clk: -add_delay
  # replaces only the delay with the same clock and reference pin
  set_input_delay -clock clk -reference_pin $pin -min $offset -add_delay [get_ports scan_en]
  return $offset
}

# Shift mode, every port at a quarter of the period
if {$mode eq "shift"} {
  set core_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] dm_valid dm_data* dec_ready}]
  set_input_delay {*}$core -max 2500 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] dm_ready dec_valid dec_data* dec_last dec_crc_ok dec_iter*}]
  set_output_delay {*}$core -max 2500 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs

  set ring_inputs [get_ports {ring_rst_n scan_in[4] ring_in_valid ring_in_data* ring_out_ready}]
  set_input_delay {*}$ring -max 2500 $ring_inputs
  set_input_delay {*}$ring -min 0 $ring_inputs

  # With test_mode high, rst_n also clears the ring side's core-alive
  # synchronizer directly. Its flops hold 0 on both sides of the release, since
  # core_alive is low whenever the core reset is, so the crossing's bound of
  # one shift period is all that this release needs.
  set ring_outputs [get_ports {scan_out[4] ring_in_ready ring_out_valid ring_out_data*}]
  set_output_delay {*}$ring -max 2500 $ring_outputs
  set_output_delay {*}$ring -min 0 $ring_outputs
} else {
  # Core reset, asserted asynchronously and released through its synchronizer
  set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
  if {$mode eq "func"} {
    # The reset release has no fixed phase to the clock, so only its bound is kept
    set_false_path -hold -from [get_ports rst_n]
  } else {
    # The flow times the release as shift mode does, at no earlier than the
    # clock's mean arrival, so that hold repair delays it into the
    # synchronizer's own flops (removal missed by 38 ps in shift, run R9)
    set_input_delay {*}$core -max 0 [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
  }

  # Demapper stream
  set_input_delay {*}$core -max 625 [get_ports {dm_valid dm_data*}]
  set_input_delay {*}$core -min 0 [get_ports {dm_valid dm_data*}]
  set_output_delay {*}$core -max 625 [get_ports dm_ready]
  set_output_delay {*}$core -min 0 [get_ports dm_ready]

  # Decoded stream to the transport-block buffer
  set_input_delay {*}$core -max 500 [get_ports dec_ready]
  set_input_delay {*}$core -min 0 [get_ports dec_ready]
  set decoded [get_ports {dec_valid dec_data* dec_last dec_crc_ok dec_iter*}]
  set_output_delay {*}$core -max 500 $decoded
  set_output_delay {*}$core -min 0 $decoded

  # Register ring, with its reset timed to the ring clock that releases it
  set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* ring_out_ready}]
  set_input_delay {*}$ring -max 4500 $ring_inputs
  set_input_delay {*}$ring -min 0 $ring_inputs
  set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
  set_output_delay {*}$ring -max 4500 $ring_outputs
  set_output_delay {*}$ring -min 0 $ring_outputs

  # Scan ports at half the core period, the ring chain on its own clock
  set scan_core_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  set_input_delay {*}$core -max 625 $scan_core_in
  set_input_delay {*}$core -min 0 $scan_core_in
  set_output_delay {*}$core -max 625 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
  set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
  set_input_delay {*}$ring -max 625 [get_ports {scan_in[4]}]
  set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
  set_output_delay {*}$ring -max 625 [get_ports {scan_out[4]}]
  set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]
}

# Scan enable changes only while the clocks run at the 10 ns shift period.
# Shift mode times its paths at that period, and the flow, which runs at the
# core period, gives them eight core cycles (eight ring_clk cycles into the
# ring_clk flops), with hold at the edge of the launch.
if {$mode eq "flow"} {
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
}

# Scan enable also reaches the ring_clk flops of chain 4. It is timed into
# them against ring_clk, as scan_in[4] is, from a second delay referred to
# that clock, so that their setup and hold are checked in shift and repaired
# in the flow. Each reference times the registers of its own clock. The two
# cross pairs time the same edge of the port a second time, as a crossing
# into the other clock's registers. In shift they keep the clocks' hold
# false paths and the crossing's bound of one shift period, in which scan
# enable changes at most once. The flow runs at the core period, where that
# bound would hold them to 1.25 ns from a delay that the port's own clock
# already times, so there the cross pairs are false paths.
if {$mode ne "func"} {
  set scan_en_max [expr {$mode eq "shift" ? 2500 : 625}]
  set_input_delay {*}$ring -max $scan_en_max -add_delay [get_ports scan_en]
  set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
  if {$mode eq "flow"} {
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
  }
}

# The flow's minimum input delays (see flow_core_input_hold)
if {$mode eq "flow"} {
  flow_core_input_hold
}
