# Engine top floorplan

source [file dirname [info script]]/../load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value} {
  return [expr {ceil($value / $::block_grid - 1e-9) * $::block_grid}]
}

proc block_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lay the partitions out west to east: port channel, front end, two slices,
# middle channel, two slices; the south channel runs under all of them
lassign [block_size tdec_front] front_width partition_height
lassign [block_size tdec_slice] slice_width slice_height
set bottom [snap $channel_width]
set x [snap $channel_width]
set places {}
foreach {instance width gap} [list \
    u_front $front_width $partition_gap \
    u_slice0 $slice_width $partition_gap \
    u_slice1 $slice_width $channel_width \
    u_slice2 $slice_width $partition_gap \
    u_slice3 $slice_width 0] {
  lappend places $instance $x
  set x [snap [expr {$x + $width + $gap}]]
}
set die_width [snap [expr {$x + $top_north_margin}]]
set die_height [snap [expr {$bottom + max($partition_height, $slice_height) + $top_north_margin}]]

puts "Floorplan of tdec_top"
puts [format "  front end %.2f x %.2f um, slice %.2f x %.2f um" $front_width $partition_height $slice_width $slice_height]
puts [format "  channels: port and middle %.2f um, south %.2f um, between neighbours %.2f um" $channel_width $bottom $partition_gap]
puts [format "  die %.2f x %.2f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

set report [open $build/reports/floorplan.txt w]
puts $report "die_width_um $die_width"
puts $report "die_height_um $die_height"
close $report

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Place every partition unturned, so that the copies share their port sides
foreach {instance x} $places {
  place_macro -macro_name $instance -location [list $x $bottom] -orientation R0
  [$block findInst $instance] setPlacementStatus FIRM
}

write_db $::env(STAGE_OUT)
