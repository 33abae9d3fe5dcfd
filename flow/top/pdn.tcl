source flow/common/platform.tcl
source flow/top/settings.tcl
set results $::env(RESULTS_DIR)

read_db $results/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE GRID
# Rails and M5 straps feed the cells. The top straps are M8 and M9, and the M9 straps
# are the macro's supply pins. M6 and M7 carry only the vias between them, so that the
# tiles' M6 straps stay the only supply metal on those layers.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top_grid -layer M8 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset
add_pdn_stripe -grid top_grid -layer M9 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
# M6 and M7 allow no landing wider than 0.64 um across their direction, so the
# stacks from M5 and down to the tiles' M6 straps are cut to a few rows or columns.
add_pdn_connect -grid top_grid -layers {M5 M8} -cut_pitch $stack_via_cut_pitch -max_rows $stack_via_rows
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $top_via_cut_pitch

# TILES
# The tiles' M6 straps meet the M9 straps through stacked vias.
define_pdn_grid -name tile_grid -macro -cells smu_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tile_grid -layers {M6 M9} -cut_pitch $bar_via_cut_pitch \
    -max_columns $tile_via_columns

# SRAMS
# The SRAMs' M4 supply stripes run east to west under the spine's M5 straps.
define_pdn_grid -name sram_grid -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# SUPPLY POINTS
# The macro is fed by bumps on a square lattice, and each bump's landing pad joins
# the M9 straps of its net below it. A strap under a pad gets a point at each end
# of the pad and one in the middle. The points are written out for the IR drop
# analysis.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set reach [expr {($bump_pad - $top_strap_width) / 2}]
set points [open $results/2_2_supply_points.txt w]
foreach net_name {VDD VSS} first_x [list [expr {$bump_pitch / 2}] $bump_pitch] {
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > $die_height * $dbu / 2} {
                lappend straps [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            }
        }
    }
    set count 0
    for {set bump_x $first_x} {$bump_x + $bump_pad / 2 < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        for {set bump_y [expr {$bump_pitch / 2}]} {$bump_y + $bump_pad / 2 < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            foreach x [lsort -real $straps] {
                if {abs($x - $bump_x) <= $reach} {
                    foreach y [list [expr {$bump_y - $reach}] $bump_y [expr {$bump_y + $reach}]] {
                        puts $points [format "%s M9 %.3f %.3f" $net_name $x $y]
                        incr count
                    }
                }
            }
        }
    }
    if {$count == 0} {
        error "no M9 strap of $net_name lies under a bump"
    }
    puts "supply points: $net_name $count"
}
close $points

write_db $results/2_2_grid.odb
