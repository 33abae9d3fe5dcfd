source flow/common/platform.tcl
set results $::env(RESULTS_DIR)
set mode $::env(MODE_NAME)

read_db $results/final.odb
if {[info exists ::env(TILE_LIB_SLOW)]} {
    source flow/top/views.tcl
    read_slow_views
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
}
read_spef $results/final.spef

# One mode's constraints against the routed level, with the port budgets written
# out against their reference registers, so that they stand without the sign-off's
# helper that computes them.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $results/final_$mode.sdc
