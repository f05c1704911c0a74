# ============================================================================
# eco.tcl
# Saturation flag cones added to the released layout
# ============================================================================

source flow/common.tcl

set base_db     $::env(ECO_BASE_DB)
set base_chains $::env(ECO_BASE_CHAINS)
set cone_file   $::env(ECO_CONE)
set eco_prefix  eco1_
set report_dir  $place_dir/reports
file mkdir $report_dir

# Released layout at SS and FF
read_kit
foreach lib $liberty_files_ff {
    if {$lib ni $liberty_files} { read_liberty $lib }
}
read_db $base_db
read_modes
foreach {mode sdc} $modes {
    define_scene ${mode}_ff -mode $mode -liberty $liberty_files_ff
}
read_modes_after_tree
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance
source $cone_file

set db [ord::get_db]
set released [dict create]
foreach inst [[block] getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Fill removed
# ----------------------------------------------------------------------------
# Fill names give their row and site, so the finish stage puts the same
# cells back wherever no new cell stands.
set handle [open $place_dir/released_fill.tsv w]
set fill_count 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $filler_cells} continue
    puts $handle [join [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]] \t]
    odb::dbInst_destroy $inst
    incr fill_count
}
close $handle
puts "fill cells removed: $fill_count"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Net references
# ----------------------------------------------------------------------------
proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the released layout" }
    return $inst
}

# A port's own net ends at its port buffer, so logic joins the buffered net.
proc port_net {name} {
    set term [[block] findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set net [$term getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] $net }
}

proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [[block] findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create [block] $name] }
        }
        pin {
            set net [[[find_inst $name] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "$name/$pin has no net" }
        }
        port { set net [port_net $name] }
        default { error "unknown net reference $reference" }
    }
    touch $net
    return $net
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    return $master
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
set added {}
foreach entry $cone_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create [block] [find_master $master] $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [resolve $reference]
    }
    lappend added $inst
}

# New registers become their scan twins, as every flop of the released layout.
set scan_enable [[block] findNet scan_en]
set new_flops {}
foreach entry $cone_new_registers {
    lassign $entry name master data output clock
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} { error "no scan twin for $master" }
    set inst [odb::dbInst_create [block] [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$inst findITerm D] connect [resolve $data]
    [$inst findITerm QN] connect [resolve $output]
    lappend added $inst
    lappend new_flops $inst
}

# Changed registers take their new D net; the old cone is swept below.
set old_inputs {}
foreach entry $cone_changed_registers {
    lassign $entry name data
    set iterm [[find_inst $name] findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve $data]
    lappend old_inputs $old
    touch $old
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

set removed {}
set stack $old_inputs
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[net_loads $net] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} { lappend stack $input; touch $input }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
}
puts "cells removed: [llength $removed]"

# ----------------------------------------------------------------------------
# First positions
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells it connects to. Nets of more
# than 24 pins (reset, scan enable) are left out, so that they pull no cone
# across the block.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set is_new [dict create]
foreach inst $added { dict set is_new [$inst getName] 1 }

set neighbours [dict create]
foreach inst $added {
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $is_new [$peer getName]]} {
                lappend moving $peer
            } else {
                lappend fixed [centre $peer]
            }
        }
    }
    dict set neighbours [$inst getName] [list $fixed $moving]
}

set core [[block] getCoreArea]
set position [dict create]
foreach inst $added {
    dict set position [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $added {
        lassign [dict get $neighbours [$inst getName]] fixed moving
        set points $fixed
        foreach peer $moving { lappend points [dict get $position [$peer getName]] }
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
proc put {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
foreach inst $added { put $inst [dict get $position [$inst getName]] }

# ----------------------------------------------------------------------------
# Clock and scan neighbours
# ----------------------------------------------------------------------------
# A new flip-flop takes the clock leaf and the scan enable of the nearest
# released flip-flop on a core chain whose clock comes from core_clk through
# buffers alone, with no clock gate.
set chain_of [dict create]
set handle [open $base_chains]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain clock index name
    if {$clock eq "core_clk"} { dict set chain_of $name $chain }
}
close $handle

set clock_roots [dict create]
proc clock_root {net} {
    set start [$net getName]
    if {[dict exists $::clock_roots $start]} { return [dict get $::clock_roots $start] }
    set root ""
    for {set level 0} {$level < 32 && $root eq ""} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            foreach term [$net getBTerms] { set root [$term getName] }
            if {$root eq ""} { set root "undriven" }
        } elseif {![string match BUF* [[$driver getMaster] getName]]} {
            set root "[[$driver getMaster] getName]"
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    dict set ::clock_roots $start $root
    return $root
}

proc nearest_anchor {inst} {
    lassign [centre $inst] x y
    set order {}
    dict for {name chain} $::chain_of {
        lassign [centre [find_inst $name]] fx fy
        lappend order [list $name [expr {abs($fx - $x) + abs($fy - $y)}]]
    }
    foreach entry [lsort -real -index 1 $order] {
        set anchor [find_inst [lindex $entry 0]]
        if {[clock_root [[$anchor findITerm CLK] getNet]] eq "core_clk"} { return $anchor }
    }
    error "no released flip-flop on core_clk without a clock gate"
}

proc attach_clock {inst} {
    set anchor [nearest_anchor $inst]
    foreach pin {CLK SE} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect [[$anchor findITerm $pin] getNet]
    }
    return $anchor
}

# ----------------------------------------------------------------------------
# New flip-flops
# ----------------------------------------------------------------------------
# Each new flip-flop is tried beside its data cone and beside its loads, and
# kept where the worse of its input and output slacks is larger.
proc flop_slack {inst} {
    set name [$inst getName]
    set worst 1e9
    foreach {pin direction} {D -to QN -from} {
        set paths [find_timing_paths {*}[list $direction [get_pins $name/$pin]] -path_delay max -scenes func_ss]
        foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}

proc pin_centroid {net skip} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $skip} continue
        lassign [centre [$iterm getInst]] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

set handle [open $report_dir/eco_flop_sites.rpt w]
puts $handle [format "%-40s %-10s %10s %10s %10s" flop site x_um y_um slack_ps]
foreach inst $new_flops {
    set choices [list mean [dict get $position [$inst getName]] \
                      data [pin_centroid [[$inst findITerm D] getNet] $inst] \
                      loads [pin_centroid [[$inst findITerm QN] getNet] $inst]]
    set best ""
    foreach {site point} $choices {
        put $inst $point
        attach_clock $inst
        estimate_parasitics -placement
        set slack [flop_slack $inst]
        puts $handle [format "%-40s %-10s %10.3f %10.3f %10.1f" [$inst getName] $site \
            [microns [lindex $point 0]] [microns [lindex $point 1]] $slack]
        if {$best eq "" || $slack > [lindex $best 1]} { set best [list $site $slack $point] }
    }
    put $inst [lindex $best 2]
    puts $handle [format "%-40s %-10s kept" [$inst getName] [lindex $best 0]]
}
close $handle

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A new flip-flop follows its clock neighbour on that neighbour's chain. An
# inverter after it keeps the chain's polarity, since every stage inverts.
set chains [dict create]
set handle [open $base_chains]
set chain_header [gets $handle]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain clock index name
    dict lappend chains $chain [list $clock $name]
}
close $handle

set serial 0
foreach inst $new_flops {
    set anchor [attach_clock $inst]
    set link [[$anchor findITerm QN] getNet]
    set followers [lmap iterm [$link getITerms] {
        expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {SI A} &&
              ([string match SDFH* [[[$iterm getInst] getMaster] getName]] || [string match scan_end_* [[$iterm getInst] getName]])
              ? $iterm : [continue]}
    }]
    if {[llength $followers] != 1} { error "[$anchor getName] has [llength $followers] chain followers" }
    set inverter [odb::dbInst_create [block] [find_master $scan_end_inverter] ${eco_prefix}scan_inverter_$serial]
    set inverted [odb::dbNet_create [block] ${eco_prefix}scan_$serial]
    incr serial
    [$inst findITerm SI] connect $link
    [$inverter findITerm A] connect [[$inst findITerm QN] getNet]
    [$inverter findITerm Y] connect $inverted
    set follower [lindex $followers 0]
    $follower disconnect
    $follower connect $inverted
    put $inverter [centre $inst]
    lappend added $inverter
    dict set is_new [$inverter getName] 1
    foreach net [list $link $inverted [[$inst findITerm CLK] getNet] [[$inst findITerm SE] getNet]] { touch $net }

    set chain [dict get $chain_of [$anchor getName]]
    set members {}
    foreach member [dict get $chains $chain] {
        lappend members $member
        if {[lindex $member 1] eq [$anchor getName]} { lappend members [list core_clk [$inst getName]] }
    }
    dict set chains $chain $members
    puts "scan: [$inst getName] after [$anchor getName] on chain $chain"
}

# The last column says whether a stage's scan input carries the chain's
# input inverted: once for each stage before it, and once more for each
# scan inverter.
set new_names [lmap inst $new_flops { $inst getName }]
set handle [open $place_dir/scan_chains.tsv w]
puts $handle $chain_header
dict for {chain members} $chains {
    set index 0
    set inversions 0
    foreach member $members {
        lassign $member clock name
        puts $handle [join [list $chain $clock $index $name [expr {$inversions % 2}]] \t]
        incr index
        incr inversions [expr {$name in $new_names ? 2 : 1}]
    }
}
close $handle

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------
# Released cells are locked, so only new and resized cells move into free
# sites. Every net of a new cell, and every net whose pins changed, is routed
# again with the rest of the routing kept.
set held {}
foreach inst [[block] getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { lappend held $inst }
}

proc reroute {pass} {
    foreach inst $::held { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $::held { $inst setPlacementStatus PLACED }
    check_placement
    global_connect
    foreach inst $::added {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
    dict for {name net} $::touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $::report_dir/eco_${pass}_congestion.rpt
    detailed_route -output_drc $::report_dir/eco_${pass}_route_drc.rpt -droute_time_limit $::route_time_limit -verbose 1
    hook mend_route_markers
    detailed_route -check_only -output_drc $::report_dir/eco_${pass}_route_drc.rpt
    extract_parasitics -ext_model_file $::route_rc_rules -for_timing
    write_timing_summary $::report_dir/eco_${pass}_summary.rpt
}

reroute cone

# ----------------------------------------------------------------------------
# Repair of the new paths
# ----------------------------------------------------------------------------
# The clipping cone is as deep as the subtractors beside it, and its flip-flop
# hangs on an ungated leaf about 40 ps earlier than the gated ring registers
# that launch into it. On extracted wires the new paths are repaired to the
# margin below, which lies under the released layout's worst slack at this
# stage (23.7 ps), with every released cell and net held as it is.
set eco_setup_margin_ps 20
set held_cells {}
foreach inst $held {
    if {![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend held_cells $inst }
}
set held_nets {}
foreach net [[block] getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    set released_net 1
    foreach iterm [$net getITerms] {
        if {[dict exists $is_new [[$iterm getInst] getName]] && [$iterm isOutputSignal]} { set released_net 0 }
    }
    if {$released_net} { $net setDoNotTouch 1; lappend held_nets $net }
}

set masters [dict create]
foreach inst $added { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_utilization $repair_max_utilization
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

set repaired 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} continue
    if {![dict exists $is_new $name]} {
        lappend added $inst
        dict set is_new $name 1
        incr repaired
    } elseif {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr repaired
    }
}
puts "repair of the new paths: $repaired cells added or resized"
reroute repair

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} continue
    lassign [dict get $released $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
if {$moved} { error "$moved released cells moved" }

set handle [open $report_dir/eco_cone_changes.rpt w]
puts $handle [format "%-16s %6d" "cells added" [llength $added]]
puts $handle [format "%-16s %6d" "cells removed" [llength $removed]]
puts $handle [format "%-16s %6d" "cells moved" $moved]
puts $handle [format "%-16s %6d" "fill removed" $fill_count]
puts $handle [format "%-16s %6d" "nets rerouted" [dict size $touched]]
foreach inst $added {
    puts $handle [format "%-8s %-28s %-40s %10.3f %10.3f" added [[$inst getMaster] getName] [$inst getName] \
        [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
}
foreach entry $removed {
    puts $handle [format "%-8s %-28s %s" removed [lindex $entry 1] [lindex $entry 0]]
}
foreach name [lsort [dict keys $touched]] {
    puts $handle [format "%-8s %s" rerouted $name]
}
close $handle

save_stage 13_detail_route
