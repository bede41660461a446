# Tap cells and row cuts

source [file dirname [info script]]/load.tcl

# Cut the rows around the SRAMs by their halo, then tap every row
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

write_db $::env(STAGE_OUT)
