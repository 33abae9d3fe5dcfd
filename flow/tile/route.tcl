source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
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
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/smu_tile_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/5_route.congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $route_hold_margin $hold_setup_kept
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_figures $results/5_route.global.txt
report_corner_slacks $results/5_route.global.txt

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so the
# check stands in for a repair.
set antennas [check_antennas -report_file $results/5_route.antenna.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations after global routing"
}

# DETAILED ROUTE
route_details $results/5_route.drc.rpt $signal_layers
if {[count_wiring_faults] > 0} {
    error "the wiring has opens"
}
write_db $results/5_route.odb

# ROUTED TIMING
# The extraction comes after the database is written, because it drops the
# router's patches.
extract_for_timing $platform_dir/rcx_patterns.rules
report_figures $results/5_route.figures.txt
report_corner_slacks $results/5_route.figures.txt
