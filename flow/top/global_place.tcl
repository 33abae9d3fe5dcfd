source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/scan_chains.tcl
set results $::env(RESULTS_DIR)

read_db $results/2_3_scan.odb
read_slow_views
read_sdc constraints/smu_top_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# SCAN CHAINS
# The tile chains run straight between their ports. The top's own flops form two clk
# chains and one pclk chain, stitched by location.
check_tile_chains $tile_chains
stitch_flop_chains clk $clk_chain_first $clk_chains $scan_band_height
stitch_flop_chains pclk $pclk_chain 1 $scan_band_height
remove_idle_ties
global_connect
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0

write_db $results/3_1_global.odb
