# FLOORPLAN
set tile_utilization 0.54
set tile_growth 1.06                    ;# cell area that placement adds to the scan netlist
set tile_aspect 1.5                     ;# width over height
set tile_core_margin 1.08               ;# four rows, twenty sites
set tile_core_size {104.760 69.930}     ;# release 1.0's core, which sets the top's outline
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

# CLOCK TREE
set clock_wire_layer M5                 ;# the tree's estimate, as the clock routes on M4 to M6
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 25
# Leaf clusters up to the buffers' own limit, since the tree's buffers drew about
# half of its power on the workload
set clock_cluster_size 64               ;# sinks under one leaf buffer
set clock_cluster_diameter 100          ;# microns
set setup_margin 10
set hold_setup_kept 60                  ;# hold repair takes no path's setup slack below this
set hold_margin 10                      ;# flat timing at the top reads hold inside the tile a few ps worse
set route_hold_margin 15                 ;# the tree stage's 10, and the 4.6 ps that extraction took at worst from an end's global-route hold

# ROUTING
# Global routing leaves room on the lower layers, which the cells' pins crowd.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
