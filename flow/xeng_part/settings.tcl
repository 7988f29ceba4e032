# FLOORPLAN
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}
set hard_blocks {}
set target_utilization 0.52
set die_height 612.36
set core_margin 10.0
set macro_start_x 700.0
set macro_halo_pin_edge 20.0
set macro_halo 10.0

# ROUTING
set signal_layers Metal2-Metal5

# PLACEMENT
set place_density 0.62

# SCAN
set chain_clocks {clk clk clk clk}
