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

# The top drives each partition's clock pin from the cell strip below the
# partitions, 40 to 75 um away up a 2.3 um channel, and its routed slew there
# (run R9: the slices 56 to 105 ps, the front end 33 to 35 ps, alike at every
# corner) slows the partition's first clock buffers. With an ideal edge, the
# slices' input hold constraints read up to 10 ps low at FF. The views take
# the worst clock slew that the top gave each partition, and each data input
# the median routed slew at the partitions' pins in run R9 (SS 45 ps, FF
# 20 ps).
set_input_transition [dict get {tdec_slice 105 tdec_front 35} $level] [get_ports clk]
set_input_transition [dict get {SS 45 TT 30 FF 20} $corner] [all_inputs -no_clocks]
write_timing_model -library_name ${level}_$role $build/views/${level}_$role.lib

# Put back the on-chip variation that write_timing_model leaves out: it sets
# the derates aside, so its input constraints missed flat timing's by about
# 16 ps at FF (run R9). Time every input from the clock edge with and without
# the derates, and shift its constraints by the difference.
set_input_delay 0 -clock [get_clocks clk] [all_inputs -no_clocks]
proc input_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    set values {}
    foreach kind {slack_max slack_min} {
      set slack [get_property $port $kind]
      lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "none"}]
    }
    dict set slacks [get_name $port] $values
  }
  return $slacks
}
set derated [input_slacks]
set_timing_derate -early 1
set_timing_derate -late 1
set plain [input_slacks]
set deltas [open $build/views/${level}_${role}.ocv w]
dict for {port values} $derated {
  lassign $values setup hold
  lassign [dict get $plain $port] plain_setup plain_hold
  if {($setup eq "none") != ($plain_setup eq "none") || ($hold eq "none") != ($plain_hold eq "none")} {
    error "views: $port is timed only with or only without the derates"
  }
  if {$setup eq "none" && $hold eq "none"} continue
  set setup_delta [expr {$setup eq "none" ? 0 : $plain_setup - $setup}]
  set hold_delta [expr {$hold eq "none" ? 0 : $plain_hold - $hold}]
  puts $deltas [format "%s %.3f %.3f" $port $setup_delta $hold_delta]
}
close $deltas
exec python3 $project_root/scripts/view_ocv.py $build/views/${level}_$role.lib $build/views/${level}_${role}.ocv >@ stdout 2>@ stderr
