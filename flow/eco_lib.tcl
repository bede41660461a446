# Shared by the ECO stage's repair (flow/eco.tcl) and its last step after
# routing (flow/eco_finish.tcl)

# Hold is repaired to this margin at the extracted parasitics (ps), since flat
# timing reads hold inside a block a few ps worse than the block alone
set eco_hold_margin 5

# Extract the routed wires as the final stage does, in a session of its own
# on the database as written (extraction drops the router's patch wires from
# the database in memory), and time with them
proc read_routed_parasitics {odb spef} {
  global corners project_root
  set stage_in $::env(STAGE_IN)
  set ::env(STAGE_IN) $odb
  set ::env(SPEF_OUT) $spef
  exec openroad -no_init -no_splash -exit $project_root/flow/extract.tcl >@ stdout 2>@ stderr
  set ::env(STAGE_IN) $stage_in
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Pins over their slew limit at one scene, parsed from the checker's report;
# a line that is not understood stops the stage
proc slew_violators {scene {check slew}} {
  sta::redirect_string_begin
  report_check_types -max_$check -violators -scenes $scene -digits 6
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+$)} $line]} continue
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    error "eco: cannot read the slew report line '$line'"
  }
  return [lsort -unique $pins]
}

# Worst slacks in ps and the count of pins over their slew limit
proc eco_figures {} {
  set figures [dict create]
  foreach scene {SS FF} {
    foreach {key kind} {setup max hold min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]]
      dict set figures ${scene}_${key}_ps [format %.2f $slack]
    }
    dict set figures ${scene}_slew_pins [llength [slew_violators $scene]]
    dict set figures ${scene}_cap_pins [llength [slew_violators $scene capacitance]]
  }
  return $figures
}
