# Partition abstract and timing view

source [file dirname [info script]]/load.tcl
file mkdir $build/views

# The abstract does not depend on the corner, so the slow session writes it
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}

# One corner a session, from the routed parasitics and constraints without a
# driving cell, because the driver's delay would otherwise enter every arc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$role $build/views/${level}_$role.lib
