# ROUTER CHECKS
# The make rules name the file that defines the router's own checks and extraction.
if {[info exists ::env(ROUTER_HOOKS)]} {
    source $::env(ROUTER_HOOKS)
}

# KIT VIEWS
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L SL R} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# SLOW CORNER
# The regular flavour is read only for the port driver model and stays out of use.
set slow_libs {}
foreach flavour {LVT SLVT RVT} {
    lappend slow_libs \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}

# FAST CORNER
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set typical_libs [string map {_SS_ _TT_} $slow_libs]

# CELLS KEPT OUT
# The small sizes stay out as in the kit's own flow, to keep pins routable.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DHLx* DLLx* ICG*}

# HOLD REPAIR
# The kit's delay cells stay out with the other small cells, and serve hold repair
# alone, where one gives the delay of two to three BUFx2 in less area. The repair
# pads only the ends under the margin. By default it pads those that meet the
# margin as well, which came to three or four cells for each end it repaired.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold {margin setup_kept} {
    global hold_delay_cells
    set cells [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_kept -hold_missed_only
    set_dont_use $cells
}
