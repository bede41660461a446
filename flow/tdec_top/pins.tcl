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

# Demapper, decoded stream, reset and test on the west edge
set_io_pin_constraint -pin_names [names {dm_* dec_* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}] -region left:*

# The core clock at the south end of the west edge, level with the south
# channel, so that its feeds to the partitions and to the top's tree run
# straight along that channel. From the middle of the edge they had to turn
# down around the partitions, which placement's estimate ignores, and the
# partitions' clocks came 80 ps later at global route than at the tree.
set_io_pin_constraint -pin_names clk -region [format "left:%.3f-%.3f" 1.0 [expr {$channel_width - 2.0}]]

# The core chains leave from the east slice
set_io_pin_constraint -pin_names [names {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] -region right:*

# Ring on the north edge over the middle channel, where its stations are
set middle [[$block findInst u_slice2] getBBox]
set middle_east [expr {double([$middle xMin]) / $dbu}]
set middle_west [expr {double([[[$block findInst u_slice1] getBBox] xMax]) / $dbu}]
set_io_pin_constraint -pin_names [names {ring_* scan_in[4] scan_out[4]}] -region [format "top:%.3f-%.3f" [expr {$middle_west - 40}] [expr {$middle_east + 40}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

write_db $::env(STAGE_OUT)
