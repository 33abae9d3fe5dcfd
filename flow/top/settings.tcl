# FLOORPLAN
set edge_margin 2.16                    ;# die edge to core, free of rows
set side_channel 2.16                   ;# between neighbouring tiles of a row
set centre_channel 8.64                 ;# between tiles 1 and 2, 5 and 6: the clock trunk
set channel_limit 12.0                  ;# widest channel between tiles
set band_gap 6.48                       ;# tile row to SRAM row: halo, feeder band, halo
set centre_column 60.48                 ;# scanner and scheduler, and room for the band traffic
set logic_column 19.44                  ;# in front of an SRAM group's pins, rows of 15 um between halos
set sram_channel 4.32                   ;# routing channel between the SRAMs of a group, no rows
set sram_stack_gap 0.432                ;# between the two stacked result SRAMs
set macro_halo_x 2.16
set macro_halo_y 1.08
set row_min_width 14.0                  ;# shorter row pieces beside a macro get no tap
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L
set placement_grid 0.432                ;# common step of the M5 tracks and the sites
set row_grid 2.16                       ;# common step of the rows and the M4 tracks

# PINS
set edge_pin_layer M7                   ;# north and south edges, above the tiles
set side_pin_layer M4                   ;# west edge, into the spine
set clock_pin_layer M5
set clock_pin_gap 4.0                   ;# free edge either side of the clock pin
set pin_corner_keepout 10.0

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set top_strap_width 1.76                ;# M8 and M9, below the 1.805 um that needs two cuts a via
set top_strap_pitch 6.0                 ;# densest pitch with the 1 um spacing of wide straps
set top_strap_offset 3.0
set stack_via_cut_pitch 0.114           ;# wider than pdngen's own, for the V5 to V8 spacing rules
set bar_via_cut_pitch {0.34 0.114}      ;# V6 bar cuts over the tiles' M6 straps
set stack_via_rows 5                    ;# M6 landing of the spine's stacks within 0.64 um
set tile_via_columns 2                  ;# M7 landing of the tiles' stacks within 0.64 um
set top_via_cut_pitch 0.114
set bump_pitch 50.0                     ;# each rail's bumps; VSS half a pitch east of VDD
set bump_pad 16.0                       ;# landing pad of a bump over the M9 straps

# SCAN
set tile_chains 16
set clk_chains 2
set clk_chain_first 16
set pclk_chain 18
set scan_band_height 5.4

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.7

# CLOCK TREE
set clock_wire_layer M5                 ;# the tree's estimate, as its long wires run on M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 25
# Leaf clusters up to the buffers' own limit, since the tree's buffers drew about
# half of its power on the workload
set clock_cluster_size 64               ;# sinks under one leaf buffer
set clock_cluster_diameter 100          ;# microns
set tile_insertion_least 50             ;# a tile view with less carries no tree
# The weight and result SRAMs are clocked two stages ahead of their write flops,
# which cuts the hold padding on their data pins. Their input paths had 166 ps and
# more of setup slack, against 52 ps at the activation SRAMs, which stay level.
set sram_clock_leads {u_wgt_sram_* 2 u_res_sram_* 2}
set setup_margin 10
set hold_setup_kept 60                  ;# hold repair takes no path's setup slack below this
set hold_margin 10
set repair_slew_margin 30               ;# percent of each slew limit kept in hand

# ROUTING
# Global routing leaves room on the lower layers, which the cells' pins crowd. M7
# is the only layer over the tiles.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.1}
set route_hold_margin 15                 ;# the tree stage's 10, and the 3.8 ps that extraction took from 99% of the ends
set eco_setup_margin 50                  ;# on extracted wires, which sign-off read 8 ps lower
set eco_hold_margin 15                   ;# on extracted wires, which sign-off read up to 5 ps lower at input ports
set eco_block_buffer BUFx6f_ASAP7_75t_L  ;# beside a tile's output that misses the slew limit after routing

# FILL AND PARASITICS
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set m8_resistance 8.4e-3                ;# kohm/um, the extraction rules' values, which the platform omits
set m9_resistance 8.9e-3
