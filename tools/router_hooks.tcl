# CHECKS AND EXTRACTION OF THE ROUTER
# Commands beyond OpenROAD's, which the stage scripts call by these names. A stage
# run without this file stops at the first call.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

proc count_wiring_faults {} {
    return [check_wiring]
}
