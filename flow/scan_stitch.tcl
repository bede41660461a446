# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $project_root/flow/scan_chains.tcl

# Collect each scan cell's shift input and output
set cells {}
foreach inst [$block getInsts] {
  set terms [scan_terms $inst]
  if {$terms eq ""} continue
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] {*}$terms]
}

# Cut the cells into equal vertical strips, one per chain. Each chain climbs the
# west half of its strip and comes down the east half, so that it starts and
# ends near the scan ports on the south edge.
set cells [lsort -integer -index 0 $cells]
set total [llength $cells]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $cells [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

  set previous [port_side_net "scan_in\[$chain\]"]
  foreach cell $order {
    [lindex $cell 2] connect $previous
    set previous [[lindex $cell 3] getNet]
  }

  # Take the scan output's buffer off its tie and onto the chain's last flop
  set buffer_input [scan_out_input $chain]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "Scan chain $chain: [llength $order] cells"
}

# Drop ties left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set output [$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
