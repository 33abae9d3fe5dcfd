source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
set results $::env(RESULTS_DIR)

read_db $results/2_3_scan.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_sdc constraints/smu_tile_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# The first placement keeps each cell in its band and leaves the netlist alone,
# since buffers that it added would belong to no band.
global_placement -density $place_density

# BANDS RELEASED
# The bands go once they have set the order of the cells, because the router keeps
# all other cells out of a region, and repair and clock buffers must stand next to
# the cells that they serve.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# SCAN CHAINS
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains $chain
}
puts "scan: [stitch_scan_chains $chains [scan_flops] $scan_band_height] flops in $scan_chains chains"

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density

# CHECKS
check_constraints $results/3_1_global.gaps.txt
check_supplies {VDD VSS} 0

write_db $results/3_1_global.odb
