source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/clock.tcl
source flow/top/checks.tcl
set results $::env(RESULTS_DIR)

# CORNERS
read_corner_views
read_db $results/3_place.odb
read_sdc constraints/smu_top_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# TILE INSERTION
# The tree builder balances each tile clock pin by the insertion in the tile's
# timing view, so that the spine's flops meet the tile flops. The placed tile's
# view carries none, and a tree built on it clocks the tiles a whole tile tree late.
set tile_insertion_ss [view_clock_insertion $::env(TILE_LIB_SLOW)]
set tile_insertion_ff [view_clock_insertion $::env(TILE_LIB_FAST)]
puts "clock: tile insertion $tile_insertion_ss ps at ss, $tile_insertion_ff ps at ff"
if {$tile_insertion_ss < $tile_insertion_least} {
    error "the tile's timing view carries no clock insertion"
}

# CLOCK TREE
# The platform's clock wire estimate is nearly three times the resistance of M5.
set sram_clock_pins [detach_sram_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
attach_sram_clocks $sram_clock_pins $sram_clock_leads
set_propagated_clock [all_clocks]
report_cts -out_file $results/4_cts.tree.txt

# SCAN CHAINS BY LEAF
stitch_chains_by_leaf

# PORT BUDGETS AFTER THE TREE
# The constraints are read again so that the port delays count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/smu_top_flow.sdc
set_propagated_clock [all_clocks]

# SLEW MARGIN
# Routed, a branch of the scan enable came out 30% over the slew limit that its
# estimate had met. The design repair runs again, with a margin.
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $hold_setup_kept
detailed_placement
check_placement
estimate_parasitics -placement

# CHECKS
check_top_constraints $results/4_cts.gaps.txt
check_supplies {VDD VSS}

# REPORTS
report_figures $results/4_cts.figures.txt
report_corner_slacks $results/4_cts.figures.txt
foreach corner {ss ff} insertion [list $tile_insertion_ss $tile_insertion_ff] {
    report_clock_arrivals $results/4_cts.clock_$corner.txt clk $corner $insertion
}
report_clock_skew > $results/4_cts.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/4_cts.limits.txt
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $results/4_cts.paths.txt
report_checks -path_delay min -scene ff -group_path_count 10 -digits 1 >> $results/4_cts.paths.txt

write_db $results/4_cts.odb
