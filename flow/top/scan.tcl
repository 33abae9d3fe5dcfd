source flow/common/platform.tcl
source flow/common/scan.tcl
set results $::env(RESULTS_DIR)

read_db $results/2_2_grid.odb

# SCAN FLOPS
# The reset synchronizers' flops have an asynchronous reset and no scan twin, so
# they keep their masters and stay off the chains.
puts "scan: [swap_scan_flops] flops swapped for their scan twins"

write_db $results/2_3_scan.odb
