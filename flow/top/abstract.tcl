source flow/common/platform.tcl
source flow/top/views.tcl
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)

# ONE CORNER
# A session with both corners would give the fast view the slow delays.
read_db $results/final.odb
foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] {
    read_liberty $lib
}
foreach sram $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$sram.lib
}
read_liberty [dict get [dict create ss $::env(TILE_LIB_SLOW) ff $::env(TILE_LIB_FAST)] $corner]

# ABSTRACT
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/smu_top.lef
}

# TIMING VIEW
# The view is taken under the two clocks alone. A port driver, load, derate or
# uncertainty here would count twice, here and again in the compute unit's own
# constraints.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
read_spef $results/final.spef
write_timing_model -library_name smu_top_$corner -cell_name smu_top $results/smu_top_$corner.lib
