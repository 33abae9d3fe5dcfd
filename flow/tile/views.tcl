source flow/common/platform.tcl
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)

read_db $results/$stage.odb
foreach lib [dict get [dict create ss $slow_libs tt $typical_libs ff $fast_libs] $corner] {
    read_liberty $lib
}

# ABSTRACT
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/smu_tile.lef
}

# TIMING VIEW
# The view is taken under the clock alone. A port driver, load, derate or
# uncertainty here would count twice, here and again in the top's constraints.
# Behind the clock tree the view carries the tree's delay, and a routed tile its
# extracted wires.
create_clock -name clk -period 943 [get_ports clk]
source $platform_dir/setRC.tcl
if {$stage in {4_cts 5_route final}} {
    set_propagated_clock [all_clocks]
}
if {$stage in {5_route final}} {
    extract_for_timing $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name smu_tile_$corner -cell_name smu_tile $results/smu_tile_$corner.lib
