source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set results $::env(RESULTS_DIR)

# DESIGN
read_physical_views
read_slow_views
read_verilog $results/1_synth.v
link_design smu_top
read_sdc constraints/smu_top_flow.sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
    expr {$step * ceil($value / $step - 1e-9)}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no view of $name"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Instances by name: tiles u_tile_N, SRAM wrappers u_<kind>_sram_N with the kit's macro inside
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${pattern}(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# DIE
# Two rows of four tiles around the spine. The spine is as tall as an upright
# 256x128 SRAM plus a feeder band on each side.
lassign [master_size smu_tile] tile_width tile_height
lassign [master_size fakeram_256x128] sram_width sram_height
lassign [master_size fakeram_256x64] short_width short_height
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# Tiles sit on the placement grid from the west edge, with the wide channel between
# the second and third tile of each row.
set tile_x [list $edge_margin]
foreach gap [list $side_channel $centre_channel $side_channel] {
    lappend tile_x [snap [expr {[lindex $tile_x end] + $tile_width + $gap}] $placement_grid]
}
set die_width [snap [expr {[lindex $tile_x end] + $tile_width + $edge_margin}] $placement_grid]
set centre_x [expr {([lindex $tile_x 1] + $tile_width + [lindex $tile_x 2]) / 2}]
set south_row_y $edge_margin
set sram_y [snap [expr {$south_row_y + $tile_height + $band_gap}] $row_grid]
set north_row_y [snap [expr {$sram_y + $sram_height + $band_gap}] $row_height]
set die_height [snap [expr {$north_row_y + $tile_height + $edge_margin}] $row_height]
puts [format "top: tile %.3f x %.3f um, die %.3f x %.3f um, %.0f um2" \
    $tile_width $tile_height $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# TILES
# Tiles 0 to 3 form the south row, upright with their pins to the north. Tiles 4 to
# 7 are mirrored about the x axis, so that their pins face south onto the spine.
for {set tile 0} {$tile < 8} {incr tile} {
    set column [expr {$tile % 4}]
    if {$tile < 4} {
        set y $south_row_y
        set orientation R0
    } else {
        set y $north_row_y
        set orientation MX
    }
    place_macro -macro_name [[find_macro u_tile_$tile] getName] \
        -location [list [lindex $tile_x $column] $y] -orientation $orientation -exact
}

# SRAMS
# Every SRAM stands upright with its pin edge toward the centre: MY on the west side,
# R0 on the east. Going out from the scheduler's column, each side holds its SRAMs in
# groups. Inside a group only a routing channel separates them, and the group's logic
# column lies on the side of its pins. The low halves of the two activation banks,
# which meet in one read mux, stand nearest the centre. The result SRAMs stack into
# one column, apart by a gap that lets the router reach the pin at the upper one's
# lower edge.
set centre_left [expr {$centre_x - $centre_column / 2}]
set centre_right [expr {$centre_x + $centre_column / 2}]
set west_columns [list u_act_sram_0 $sram_channel u_act_sram_1 $logic_column u_wgt_sram_1 $sram_channel u_wgt_sram_0 0]
set east_columns [list u_act_sram_2 $sram_channel u_act_sram_3 $logic_column u_res_sram 0]
set right_edge $centre_left
foreach {name gap} $west_columns {
    set x [expr {$placement_grid * floor(($right_edge - $sram_width) / $placement_grid)}]
    place_macro -macro_name [[find_macro $name] getName] -location [list $x $sram_y] -orientation MY -exact
    set right_edge [expr {$x - $gap}]
}
set left_edge $centre_right
foreach {name gap} $east_columns {
    set x [snap $left_edge $placement_grid]
    if {$name eq "u_res_sram"} {
        place_macro -macro_name [[find_macro u_res_sram_0] getName] -location [list $x $sram_y] -orientation R0 -exact
        place_macro -macro_name [[find_macro u_res_sram_1] getName] \
            -location [list $x [expr {$sram_y + $short_height + $sram_stack_gap}]] -orientation R0 -exact
    } else {
        place_macro -macro_name [[find_macro $name] getName] -location [list $x $sram_y] -orientation R0 -exact
    }
    set left_edge [expr {$x + $sram_width + $gap}]
}

# Macros keep their places through placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ROWS AND TAPS
# Rows stay only in the spine: the channels between tiles are narrower than a row
# piece that can hold its own taps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# The x span of a group of macros
proc span_of {names} {
    set low 1e9
    set high -1e9
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach name $names {
        set box [[find_macro $name] getBBox]
        set low [expr {min($low, double([$box xMin]) / $dbu)}]
        set high [expr {max($high, double([$box xMax]) / $dbu)}]
    }
    list $low $high
}

# APB REGION
# The APB side, its synchronizers and the pclk reset synchronizer keep to the west end
# of the spine, beside their pins.
set apb_box [list $edge_margin [expr {$south_row_y + $tile_height + $macro_halo_y}] \
    [expr {[lindex [span_of u_wgt_sram_0] 0] - $macro_halo_x}] [expr {$north_row_y - $macro_halo_y}]]
set region [odb::dbRegion_create $block apb_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $apb_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region apb_end]
foreach inst [$block getInsts] {
    if {[regexp {^(u_apb\.|u_csr\.u_sync_|u_rst_sync_pclk\.)} [$inst getName]]} {
        $group addInst $inst
    }
}
if {[llength [$group getInsts]] == 0} {
    error "no APB cell found for the west end"
}
puts [format "apb_end: %d cells in %.1f x %.1f um" [llength [$group getInsts]] \
    [expr {[lindex $apb_box 2] - [lindex $apb_box 0]}] [expr {[lindex $apb_box 3] - [lindex $apb_box 1]}]]

# PINS
# Streams, command, clock, reset and test on the south edge, results on the north
# edge, APB on the west edge beside the spine. Each interface sits across from the
# logic that takes it: weights under their SRAMs, activations under theirs.
lassign [span_of {u_wgt_sram_0 u_wgt_sram_1}] weight_low weight_high
lassign [span_of {u_act_sram_0 u_act_sram_1 u_act_sram_2 u_act_sram_3}] act_low act_high
lassign [span_of {u_res_sram_0}] result_low result_high
set south_high [expr {$die_width - $edge_margin - $pin_corner_keepout}]

place_pin -pin_name clk -layer $clock_pin_layer -location [list $centre_x 0] -force_to_die_boundary
set_io_pin_constraint -region bottom:[expr {$weight_low - $logic_column}]-[expr {$weight_high + $logic_column}] \
    -pin_names [get_ports wgt_*]
set_io_pin_constraint -region bottom:$act_low-[expr {$centre_x - $clock_pin_gap}] \
    -pin_names [get_ports {act_tdata[*]}]
set_io_pin_constraint -region bottom:[expr {$centre_x + $clock_pin_gap}]-$act_high \
    -pin_names [get_ports {act_tvalid act_tlast act_tready cmd_* rst_n}]
set_io_pin_constraint -region bottom:$act_high-$south_high \
    -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -region top:[expr {$result_low - 2 * $logic_column}]-$south_high \
    -pin_names [get_ports res_*]
set_io_pin_constraint -region left:[expr {$sram_y - $band_gap}]-[expr {$sram_y + $sram_height + $band_gap}] \
    -pin_names [get_ports {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}]
place_pins -hor_layers $side_pin_layer -ver_layers $edge_pin_layer -corner_avoidance $pin_corner_keepout

write_db $results/2_1_floorplan.odb
