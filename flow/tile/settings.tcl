# FLOORPLAN
set tile_utilization 0.54
set tile_growth 1.06                    ;# cell area that placement adds to the scan netlist
set tile_aspect 1.5                     ;# width over height
set tile_core_margin 1.08               ;# four rows, twenty sites
set tile_pin_layer M5
set tile_pin_edge_margin 2.0             ;# corners free of pins
set tap_distance 25                     ;# the kit's own tap rule
set tap_cell TAPCELL_ASAP7_75t_L

# BANDS FROM THE PIN EDGE
# Cells whose instance path begins with a prefix are placed in their band. The
# cells of the top level (pin registers, drain register) go with the first band,
# next to the pins.
set bands {
    weight_band {u_wrf.}
    lane_band   {g_lane}
    acc_band    {u_acc.}
}
set band_gap 3.24                       ;# whitespace between weight file and lanes

# POWER GRID
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_offset 0.513

# SCAN
set scan_chains 2
set scan_band_height 5.4                ;# height of the snake bands for stitching

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
