# Slews at the top's clock and reset die pins, and the arrivals of the
# reset and the clock at the partitions' pins
#
# Run from the repository root on the routed top, at one corner:
#   LEVEL=tdec_top BUILD=build/tdec_top STAGE_IN=build/tdec_top/final.odb \
#     SIGNOFF_MODE=func openroad -no_init -no_splash -exit scripts/die_pins.tcl
#
# Reads the database and the constraints as the flow does (flow/load.tcl),
# the SPEF that the flow extracted beside the database, and propagates the
# clocks. It prints, for each of clk, ring_clk, rst_n and ring_rst_n, the
# worst slew over the inputs that the pin's net reaches, and for rst_n the
# delay from the die pin to each register that it resets directly, then the
# arrival of the core reset and of the clock at each partition's rst_n and
# clk pins. Every figure is in ps. It stops with an error if any pin, SPEF
# or path is missing.

source [file normalize [file dirname [info script]]/../flow/load.tcl]
set_thread_count 4

set spef [file rootname $::env(STAGE_IN)].spef
if {![file exists $spef]} {
  error "die_pins: no parasitics at $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]

proc fmt {value} {
  return [format %.1f [expr {$value}]]
}

puts "die_pins: [file normalize $::env(STAGE_IN)], corner $corner, mode $::env(SIGNOFF_MODE)"

# Slew at the first cell inputs of each pin's net
foreach name {clk ring_clk rst_n ring_rst_n} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "die_pins: no port $name"
  }
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "die_pins: no net $name on port $name"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "die_pins: port $name reaches no cell input"
  }
  set worst 0.0
  set worst_pin ""
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts "slew $name [llength $loads] [fmt $worst] $worst_pin"
}

# The die's rst_n to the registers that it resets directly (its bounded
# release in func): the pin-to-pin delay, with no input delay
set paths [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "die_pins: no timed path from rst_n"
}
foreach path $paths {
  set pin [get_property $path endpoint]
  set last [lindex [get_property $path points] end]
  puts "reset_direct [get_full_name $pin] [fmt [get_property $last arrival]] slack [fmt [get_property $path slack]]"
}

# The core reset at each partition's rst_n pin, from the clk edge at the die
# pin, through the synchronizer and the top's reset tree
foreach partition {u_front u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin [get_pins -quiet $partition/rst_n]
  if {[llength $pin] != 1} {
    error "die_pins: no pin $partition/rst_n"
  }
  puts "reset_partition $partition/rst_n [fmt [get_property $pin arrival_max_rise]] [fmt [get_property $pin slew_max]]"
}

# The clock at each partition's clk pin, from the clk edge at the die pin
foreach partition {u_front u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin [get_pins -quiet $partition/clk]
  if {[llength $pin] != 1} {
    error "die_pins: no pin $partition/clk"
  }
  puts "clock_partition $partition/clk [fmt [get_property $pin arrival_max_rise]] [fmt [get_property $pin slew_max]]"
}
