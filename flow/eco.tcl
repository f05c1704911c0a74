# ============================================================================
# eco.tcl
# Timing and electrical repair on the routed layout
# ============================================================================

source flow/common.tcl
open_stage_corners 13_detail_route
read_modes_after_tree

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance
set_extraction_rules_file $route_rc_rules
hook price_leakage $repair_power_price

set report_dir $place_dir/reports
file mkdir $report_dir
extract_parasitics -ext_model_file $route_rc_rules -for_timing
write_timing_summary $report_dir/eco_before_summary.rpt

# ----------------------------------------------------------------------------
# Cells before the repair
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only ends that miss a margin are mended, so a closed layout passes through
# unchanged.
global_route -start_incremental
repair_design -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_utilization $repair_max_utilization \
    -max_buffer_percent $repair_hold_buffer_percent

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set added {}
set resized {}
set kept {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[dict get $before $name] ne $master} {
        lappend resized $inst
    } else {
        lappend kept $inst
    }
}
set removed 0
dict for {name master} $before {
    if {[[block] findInst $name] eq "NULL"} { incr removed }
}

# Only new and resized cells move: the others are held while the rows are
# legalized, and set free again afterwards.
set held {}
foreach inst $kept {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
global_connect

# Nets whose pins changed lose their wires and are routed again.
set touched [dict create]
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

if {[dict size $touched]} {
    detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    hook mend_route_markers
}
detailed_route -check_only -output_drc $report_dir/eco_route_drc.rpt

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $route_rc_rules -for_timing
write_timing_summary $report_dir/eco_after_summary.rpt

set handle [open $report_dir/eco_changes.rpt w]
puts $handle [format "%-16s %6d" "cells added" [llength $added]]
puts $handle [format "%-16s %6d" "cells resized" [llength $resized]]
puts $handle [format "%-16s %6d" "cells removed" $removed]
puts $handle [format "%-16s %6d" "nets rerouted" [dict size $touched]]
foreach inst [concat $added $resized] {
    set kind [expr {[dict exists $before [$inst getName]] ? "resized" : "added"}]
    puts $handle [format "%-8s %-28s %s" $kind [[$inst getMaster] getName] [$inst getName]]
}
close $handle

save_stage 14_eco
