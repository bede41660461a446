# Slice macro placement

source [file dirname [info script]]/../load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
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

proc size_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Stand the west column (channel LLRs over extrinsic bank 0) mirrored, so that its pins face east.
# Leave one halo between the two SRAMs of a column: abutted, the wire to the
# upper one's lowest pin ran along the lower one's edge and kept an M4
# spacing marker through every router pass (run R6).
lassign [size_of [sram u_chan]] chan_width chan_height
lassign [size_of [sram u_ext0]] ext_width ext_height
set column_height [expr {$chan_height + $sram_halo + $ext_height}]
set column_bottom [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2}]
set upper_bottom [expr {$column_bottom + $ext_height + $sram_halo}]
place_macro -macro_name [[sram u_ext0] getName] -location [list $core_left $column_bottom] -orientation MY
place_macro -macro_name [[sram u_chan] getName] -location [list $core_left $upper_bottom] -orientation MY

# Stand the east column (interleaver addresses over extrinsic bank 1) unmirrored, pins facing west
place_macro -macro_name [[sram u_ext1] getName] -location [list [expr {$core_right - $ext_width}] $column_bottom] -orientation R0
place_macro -macro_name [[sram u_addr] getName] -location [list [expr {$core_right - $chan_width}] $upper_bottom] -orientation R0

# Put the metric stacks back to back in the middle of the arrays, pins facing outwards
lassign [size_of [sram u_stk0]] stack_width stack_height
set middle_x [expr {($core_left + $core_right) / 2}]
set stack_bottom [expr {($core_bottom + $core_top - $stack_height) / 2}]
place_macro -macro_name [[sram u_stk0] getName] -location [list [expr {$middle_x - $stack_width}] $stack_bottom] -orientation R0
place_macro -macro_name [[sram u_stk1] getName] -location [list $middle_x $stack_bottom] -orientation MY

# Reserve room for hold buffers on the pin side of each SRAM, by a strip that
# placement may fill only to the strip density
set buffer [[ord::get_db] findMaster $hold_buffer_master]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
foreach wrapper {u_chan u_ext0 u_addr u_ext1 u_stk0 u_stk1} {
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
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {double([$box xMax]) / $dbu + $sram_halo}]
    set x2 [expr {$x1 + $width}]
  } else {
    set x2 [expr {double([$box xMin]) / $dbu - $sram_halo}]
    set x1 [expr {$x2 - $width}]
  }
  set strip [odb::dbBlockage_create $block [expr {int($x1 * $dbu)}] [$box yMin] [expr {int($x2 * $dbu)}] [$box yMax]]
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
