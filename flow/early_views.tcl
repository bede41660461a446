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
