# Early partition abstract and timing view, from the global route stage, so
# that the top can be placed, clocked and routed while the partition's
# detailed routing runs. The parasitics are estimated from the global routes.
# The final views stage replaces these views from the extracted routing; the
# top's ECO and final stages, and sign-off, read those.

source [file dirname [info script]]/load.tcl
file mkdir $build/views

# The abstract blocks each occupied layer whole, M1 to the partition's top
# layer already at this stage (rails, straps and pins), so it matches the
# routed partition's
if {$corner eq "SS"} {
  # Give a clock pin on the south edge the layer's own width on its track
  # and the depth of the other south-edge pins, within the pin's metal. On
  # the slice's 48 by 128 nm M5 pin, inside the abstract's obstruction of the
  # whole layer, the top's router found no access point (DRT-0073, R16 trial
  # top on the early views), where it reaches the 24 nm pins beside it.
  set die [[ord::get_db_block] getDieArea]
  set clock_port [[ord::get_db_block] findBTerm clk]
  foreach bpin [$clock_port getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$box yMin] != [$die yMin] || [$layer getDirection] ne "VERTICAL"} continue
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set half [expr {[$layer getWidth] / 2}]
      set bottom [$box yMin]
      set depth [expr {min([$box yMax], $bottom + round(0.084 * [[ord::get_db_block] getDbUnitsPerMicron]))}]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr {$middle - $half}] $bottom [expr {$middle + $half}] $depth
      puts "abstract: clock pin on [$layer getName] narrowed to [expr {2 * $half}] by [expr {$depth - $bottom}] database units"
    }
  }
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}

# One corner a session, constraints without a driving cell, as the final views
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "no global routes to estimate the parasitics from"
}
estimate_parasitics -global_routing
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$role $build/views/${level}_$role.lib
