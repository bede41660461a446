# Settings of the stages after placement

# Threads of each level, pinned so that runs repeat
array set route_threads {tdec_slice 12 tdec_front 6 tdec_top 12}

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# Repair margins, in ps. Hold is repaired to the ECO stage's 5 ps: at 15 ps
# the slice's tree stage put a buffer on 2,690 shift neighbours on one leaf
# net that keep 10 to 15 ps at FF (run R12), and the partitions' constraints
# now carry the clock pin slew that had made flat hold read a few ps worse.
set setup_margin 10
set hold_margin 5

# Global routing resources taken off for detailed routing
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}

# Detailed routing
set route_iterations 64
# Fillers and decaps in each threshold flavour, since filler_placement fills a
# row only with its own flavour
set filler_masters {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavour
  }
}
