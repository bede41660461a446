# Engine top pin placement

source [file dirname [info script]]/../load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc names {patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    lappend found [get_full_name $port]
  }
  return $found
}

# Demapper, decoded stream, core clock, reset and test on the west edge
set_io_pin_constraint -pin_names [names {dm_* dec_* clk rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}] -region left:*

# The core chains leave from the east slice
set_io_pin_constraint -pin_names [names {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] -region right:*

# Ring on the north edge over the middle channel, where its stations are
set middle [[$block findInst u_slice2] getBBox]
set middle_east [expr {double([$middle xMin]) / $dbu}]
set middle_west [expr {double([[[$block findInst u_slice1] getBBox] xMax]) / $dbu}]
set_io_pin_constraint -pin_names [names {ring_* scan_in[4] scan_out[4]}] -region [format "top:%.3f-%.3f" [expr {$middle_west - 40}] [expr {$middle_east + 40}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

write_db $::env(STAGE_OUT)
