source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl
set results $::env(RESULTS_DIR)

# CORNERS
define_corners ss ff
foreach lib $slow_libs {
    read_liberty -corner ss $lib
}
foreach lib $fast_libs {
    read_liberty -corner ff $lib
}
read_db $results/3_place.odb
read_sdc constraints/smu_tile_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# The platform's clock wire estimate is about 51 ohm/um, nearly three times that
# of M5, on which the tree's long wires run.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
report_cts -out_file $results/4_cts.tree.txt

# SCAN CHAINS BY LEAF
stitch_chains_by_leaf

# PORT BUDGETS AFTER THE TREE
# The constraints are read again so that the port delays count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/smu_tile_func.sdc
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $hold_setup_kept
detailed_placement
check_placement
estimate_parasitics -placement

# CHECKS
check_constraints $results/4_cts.gaps.txt
check_supplies {VDD VSS}

# REPORTS
report_figures $results/4_cts.figures.txt
report_corner_slacks $results/4_cts.figures.txt
report_clock_insertion $results/4_cts.insertion.txt clk ss
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $results/4_cts.paths.txt
report_checks -path_delay min -scene ff -group_path_count 10 -digits 1 >> $results/4_cts.paths.txt

write_db $results/4_cts.odb
