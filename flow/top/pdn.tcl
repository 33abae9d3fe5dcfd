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
add_pdn_connect -grid top_grid -layers {M5 M8} -cut_pitch $stack_via_cut_pitch
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $top_via_cut_pitch

# TILES
# The tiles' M6 straps meet the M9 straps through stacked vias.
define_pdn_grid -name tile_grid -macro -cells smu_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tile_grid -layers {M6 M9} -cut_pitch $stack_via_cut_pitch

# SRAMS
# The SRAMs' M4 supply stripes run east to west under the spine's M5 straps.
define_pdn_grid -name sram_grid -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# SUPPLY POINTS
# The macro is fed on its M9 straps at points of a square lattice. Each net takes the
# straps nearest the lattice's columns, and the points are written out for the IR
# drop analysis.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set points [open $results/2_2_supply_points.txt w]
foreach net_name {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$die dy] / 2} {
                lappend straps [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            }
        }
    }
    set chosen {}
    for {set x [expr {$supply_point_pitch / 2}]} {$x < double([$die dx]) / $dbu} {set x [expr {$x + $supply_point_pitch}]} {
        set nearest ""
        foreach strap $straps {
            if {$nearest eq "" || abs($strap - $x) < abs($nearest - $x)} {
                set nearest $strap
            }
        }
        if {$nearest ni $chosen} {
            lappend chosen $nearest
        }
    }
    set count 0
    foreach x $chosen {
        for {set y [expr {$supply_point_pitch / 2}]} {$y < double([$die dy]) / $dbu} {set y [expr {$y + $supply_point_pitch}]} {
            puts $points [format "%s M9 %.3f %.3f" $net_name $x $y]
            incr count
        }
    }
    puts "supply points: $net_name $count on [llength $chosen] straps"
}
close $points

write_db $results/2_2_grid.odb
