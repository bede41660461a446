# Partition floorplan

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up the cells and the SRAMs
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Derive the core width at the common height
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set sites [expr {int(ceil($core_area / $partition_core_height / $site_width))}]

# Keep the outline of the RTL freeze, which later RTL changes must keep.
# Derived from the R19 netlists, the slice grew one site and the front end
# three, which moved every partition and the top's die edge.
if {[info exists frozen_core_sites]} {
  set sites $frozen_core_sites
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$partition_core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $partition_core_height)}]

puts "Floorplan of $level"
puts [format "  cells after scan     %9.1f um2" $cell_area]
puts [format "  SRAMs                %9.1f um2" $macro_area]
puts [format "  core at %.0f%%         %9.1f um2 = %.2f x %.2f um (%d sites by %d rows)" \
  [expr {100 * $target_utilization}] [expr {$core_width * $partition_core_height}] $core_width $partition_core_height \
  $sites [expr {int(round($partition_core_height / $row_height))}]]
puts [format "  die                  %.2f x %.2f um, core margin %.2f um" $die_width $die_height $core_margin]
puts [format "  utilization          %.1f%%" [expr {100 * $utilization}]]

set report [open $build/reports/floorplan.txt w]
puts $report "cell_area_um2 $cell_area"
puts $report "macro_area_um2 $macro_area"
puts $report "core_width_um $core_width"
puts $report "core_height_um $partition_core_height"
puts $report "die_width_um $die_width"
puts $report "die_height_um $die_height"
puts $report "utilization $utilization"
close $report

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $partition_core_height}]]
source $platform/openRoad/make_tracks.tcl

write_db $::env(STAGE_OUT)
