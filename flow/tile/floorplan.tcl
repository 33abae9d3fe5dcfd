source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl
set results $::env(RESULTS_DIR)

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $results/1_synth.v
link_design smu_tile
read_sdc constraints/smu_tile_func.sdc
set_dont_use $dont_use_cells

# DIE
# The core holds the netlist at the target utilization with every flop already
# counted as its scan twin, which is some 25% larger, and with the buffers and
# larger cells that placement adds, so that the placed tile is near the target.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [scan_area $inst]}]
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$cell_area * $tile_growth / $tile_utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $tile_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

# The released core is kept, so that the top's outline stays as released. A netlist
# that needs more than it stops the floorplan.
lassign $tile_core_size fixed_width fixed_height
puts [format "tile: cells %.1f um2 need a core of %.1f um2, the released one has %.1f um2" \
    $cell_area [expr {$core_width * $core_height}] [expr {$fixed_width * $fixed_height}]]
if {$core_width * $core_height > $fixed_width * $fixed_height} {
    error "tile: the netlist needs a larger core than the released one"
}
set core_width $fixed_width
set core_height $fixed_height
set die_width [expr {$core_width + 2 * $tile_core_margin}]
set die_height [expr {$core_height + 2 * $tile_core_margin}]
puts [format "tile: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $tile_core_margin $tile_core_margin \
        [expr {$tile_core_margin + $core_width}] [expr {$tile_core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# PINS
# Every signal pin is on the north edge, lane by lane from the west, then the weight
# load, the drain, the clock, the reset and the scan ports.
set lanes 0
while {[$block findBTerm "iss_valid\[$lanes\]"] ne "NULL"} {
    incr lanes
}
proc bus {name high {low 0}} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend pins "iss_valid\[$lane\]"
    lappend pins {*}[bus iss_row [expr {4 * $lane + 3}] [expr {4 * $lane}]]
    lappend pins {*}[bus iss_blk [expr {3 * $lane + 2}] [expr {3 * $lane}]]
    lappend pins "iss_bank\[$lane\]"
    lappend pins {*}[bus iss_act [expr {32 * $lane + 31}] [expr {32 * $lane}]]
}
lappend pins wld_valid wld_bank {*}[bus wld_pair 3] {*}[bus wld_data 31]
lappend pins drn_valid {*}[bus drn_row 3] {*}[bus drn_data 63]
lappend pins clk rst_n scan_en test_mode {*}[bus scan_in 1] {*}[bus scan_out 1]
if {[llength $pins] != [llength [$block getBTerms]]} {
    error "pin list has [llength $pins] ports, the netlist [llength [$block getBTerms]]"
}

# Pins stand on evenly spaced tracks of their layer, centred on the edge.
set layer [[ord::get_db_tech] findLayer $tile_pin_layer]
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x >= $tile_pin_edge_margin * $dbu && $x <= ($die_width - $tile_pin_edge_margin) * $dbu} {
        lappend tracks $x
    }
}
set step [expr {([llength $tracks] - 1) / ([llength $pins] - 1)}]
set first [expr {([llength $tracks] - 1 - $step * ([llength $pins] - 1)) / 2}]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set pin_length [expr {0.002 * ceil(double([$layer getArea]) / $dbu / $dbu / $pin_width / 0.002)}]
set index $first
foreach pin $pins {
    place_pin -pin_name $pin -layer $tile_pin_layer -pin_size [list $pin_width $pin_length] \
        -location [list [expr {double([lindex $tracks $index]) / $dbu}] [expr {$die_height - $pin_length / 2}]]
    incr index $step
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        if {[$box yMax] != round($die_height * $dbu) || [$box xMin] < 0 || [$box xMax] > round($die_width * $dbu)} {
            error "pin [$term getName] is not on the north edge"
        }
    }
}

# BANDS
# Bands run the full width, from the pin edge down, each as tall as its share of
# the cell area, with the whitespace between the first two.
set first_band [lindex [dict keys $bands] 0]
set last_band [lindex [dict keys $bands] end]
set members [dict create]
set band_areas [dict create]
foreach band [dict keys $bands] {
    dict set band_areas $band 0.0
}
foreach inst [$block getInsts] {
    set home $first_band
    dict for {band prefix} $bands {
        if {[string first $prefix [$inst getName]] == 0} {
            set home $band
        }
    }
    dict lappend members $home $inst
    dict set band_areas $home [expr {[dict get $band_areas $home] + [scan_area $inst]}]
}

set band_top [expr {$tile_core_margin + $core_height}]
set band_rows [expr {($core_height - $band_gap) / $row_height}]
dict for {band prefix} $bands {
    set rows [expr {round($band_rows * [dict get $band_areas $band] / $cell_area)}]
    set band_bottom [expr {$band eq $last_band ? $tile_core_margin : $band_top - $rows * $row_height}]
    set region [odb::dbRegion_create $block $band]
    odb::dbBox_create $region \
        [expr {round($tile_core_margin * $dbu)}] [expr {round($band_bottom * $dbu)}] \
        [expr {round(($tile_core_margin + $core_width) * $dbu)}] [expr {round($band_top * $dbu)}]
    set group [odb::dbGroup_create $region $band]
    foreach inst [dict get $members $band] {
        $group addInst $inst
    }
    puts [format "band: %s %.2f to %.2f um, %.1f um2" $band $band_bottom $band_top [dict get $band_areas $band]]
    set band_top $band_bottom

    # The read-port muxes meet the multipliers below the first band, where both
    # are at their densest. The strip between them is kept free of logic, and the
    # blockage is soft, so that buffers of later steps may still stand there.
    if {$band eq $first_band} {
        set band_top [expr {$band_top - $band_gap}]
        create_blockage -soft -region [list $tile_core_margin $band_top \
            [expr {$tile_core_margin + $core_width}] [expr {$band_top + $band_gap}]]
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $results/2_1_floorplan.odb
