# FLOORPLAN
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist}
set hard_blocks {xeng_part}
set die_edge 20.0
set core_margin 10.0
set west_strip_width 900.0
set east_strip_width 120.0
set partition_channel 40.0
set macro_halo_pin_edge 20.0
set macro_halo 10.0
set sram_x 30.0
set tracker_x 150.0
set pair_channel 100.0
set stack_gap 60.0

# ROUTING
set signal_layers Metal2-TopMetal1

# PLACEMENT
set place_density 0.55

# SCAN
set chain_clocks {clk clk clk pclk}
