# Front-end macro placement

source [file dirname [info script]]/../load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find each SRAM by its wrapper's instance name
proc sram {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Stand both buffers in a column at the west edge, mirrored so that their pins
# face east: the staging buffer beside the demapper pins in the north half,
# the decision buffer beside the decoded-stream pins in the south half
set stage_height [expr {double([[[sram u_stage0] getMaster] getHeight]) / $dbu}]
set middle_y [expr {($core_bottom + $core_top) / 2}]
place_macro -macro_name [[sram u_stage0] getName] -location [list $core_left [expr {$middle_y + 2 * $sram_halo}]] -orientation MY
place_macro -macro_name [[sram u_stage1] getName] -location [list $core_left [expr {$middle_y - 2 * $sram_halo - $stage_height}]] -orientation MY

# Reserve room for hold buffers on the pin side of each SRAM, by a strip that
# placement may fill only to the strip density
set buffer [[ord::get_db] findMaster $hold_buffer_master]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
foreach wrapper {u_stage0 u_stage1} {
  set inst [sram $wrapper]
  set inputs 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL" && [[$term getMTerm] getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  set width [expr {$hold_buffers_per_pin * $inputs * $buffer_area / ($height * $hold_strip_density)}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  set x1 [expr {double([$box xMax]) / $dbu + $sram_halo}]
  set strip [odb::dbBlockage_create $block [expr {int($x1 * $dbu)}] [$box yMin] [expr {int(($x1 + $width) * $dbu)}] [$box yMax]]
  $strip setMaxDensity [expr {100 * $hold_strip_density}]
  puts [format "Hold-buffer strip of %s: %d inputs x %d buffers x %.4f um2 / (%.2f um x %.0f%%) = %.2f um wide" \
    $wrapper $inputs $hold_buffers_per_pin $buffer_area $height [expr {100 * $hold_strip_density}] $width]
}

foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
    puts [format "  %-20s %-6s at %s" [$inst getName] [$inst getOrient] [$inst getLocation]]
  }
}

write_db $::env(STAGE_OUT)
