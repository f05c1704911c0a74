# ============================================================================
# hooks.tcl
# laypnr commands that the layout scripts call by role
# ============================================================================
# Sourced by flow/common.tcl when FLOW_HOOKS names this file.

# Leakage is priced in timing repair, so threshold swaps stay few.
proc price_leakage {weight} {
    set_opt_config -area_per_power $weight
}

# Routes a copy of the placed design and lists the crowded places.
proc report_routability {file} {
    check_routability -allow_congestion -report_file $file
}

# The worst late path of each register that misses, for programs.
proc report_misses {scene file} {
    report_failing_paths -format tsv -slack_max 0 -scene $scene -file $file
}

# Mends the markers that detailed routing leaves and opens wire rings.
proc mend_route_markers {} {
    finish_route
}
