# Slack of the worst path among those that find_timing_paths options select, in
# ps, or "none" where no path is timed, which the caller fails on.
proc worst_slack {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return none
    }
    set worst 1e30
    foreach end $ends {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}
