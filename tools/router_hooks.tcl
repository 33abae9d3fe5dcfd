# CHECKS AND EXTRACTION OF THE ROUTER
# Commands beyond OpenROAD's, which the stage scripts call by these names. A stage
# run without this file stops at the first call.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

proc count_wiring_faults {} {
    return [check_wiring]
}

# Repair keeps the buffer of every port, resized or not, and builds no logic
# across it. The setting stays with the design through the later stages.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}
