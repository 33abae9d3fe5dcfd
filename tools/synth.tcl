set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
read_liberty {*}$::env(SYNTH_LIBS)

# Flops without a scan twin, and the scan flops themselves, stay out because every
# flop is swapped for its scan twin after the floorplan. The small sizes stay out
# as in the kit's own flow, to keep the pins routable.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG*}

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}

# Kept modules lend their instance path to the names of their cells in the flat
# netlist, so that area and slack can be reported for each of them.
if {$::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# Registers keep their names and their polarity for the equivalence check and
# for the register-level checks of sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis aims 5% past the late derate of layout, as room for the wires and the
# clock tree that its estimate does not foresee.
set_timing_derate -late -cell_delay 1.10

# BUILD
set out $::env(SYNTH_DIR)
file mkdir $out
synthesize -stages $out/1_synth.stages
report_results > $out/1_synth.results.txt
report_estimate -path_count 4 > $out/1_synth.estimate.txt
report_cell_usage -flat > $out/1_synth.cells.txt
write_netlist -flat -paths $out/1_synth.v
