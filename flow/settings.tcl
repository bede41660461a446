# Flow settings for every level

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Floorplan
set target_utilization 0.56
set partition_core_height 194.67
set core_margin 1.08

# Routing
set partition_top_layer M6
set signal_bottom_layer M2

# Macros
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set sram_halo 1.08
set hold_buffers_per_pin 5
set hold_buffer_master BUFx2_ASAP7_75t_L
set hold_strip_density 0.5

# Placement
set place_density 0.68
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# Top floorplan
set channel_width 12.0
set partition_gap 2.16
set top_north_margin 1.08
set block_grid 0.192
set top_top_layer M7
