# ============================================================================
# check_floorplan.tcl
# Floorplan, grid and scan checks on the placed layout
# ============================================================================
# Run by openroad from the repository root. PLACE_DIR names the stage folder;
# DEF and SITES may name a later layout and its bit-slice sites instead.

source flow/common.tcl
set place_dir $::env(PLACE_DIR)
set def_file   [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$place_dir/placed.def"}]
set sites_file [expr {[info exists ::env(SITES)] ? $::env(SITES) : "$place_dir/bitslice_sites.tsv"}]
foreach lef $lef_files { read_lef $lef }
read_def $def_file

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set limit_utilization      0.75
set limit_zone_utilization 0.85
set limit_chain_spread     0.10
set limit_tap_distance     30.0
set limit_site_distance    1.0
set limit_slvt_share       0.28
set limit_enable_fanout    1000
set signal_top_layer       M7
set supply_layer           M9

set failures 0
proc result {name ok detail} {
    puts [format "check %-22s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

set core [[block] getCoreArea]
set die  [[block] getDieArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# ----------------------------------------------------------------------------
# Outline frozen with the RTL
# ----------------------------------------------------------------------------
set outline_faults {}
foreach {name box frozen} [list die $die $floorplan_die core $core $floorplan_core] {
    set drawn [box_um $box]
    foreach value $drawn want $frozen {
        if {abs($value - $want) > 0.0005} { lappend outline_faults "$name $drawn, frozen $frozen"; break }
    }
}
# Rows cut at the SRAMs count once for each height.
set row_heights {}
foreach row [[block] getRows] { dict set row_heights [[$row getBBox] yMin] 1 }
set row_count [dict size $row_heights]
if {$row_count != $floorplan_rows} { lappend outline_faults "$row_count rows, frozen $floorplan_rows" }
result outline [expr {![llength $outline_faults]}] \
    [expr {[llength $outline_faults] ? [join $outline_faults "; "] : "die, core and $row_count rows as frozen"}]

set macros {}
set cells {}
set taps {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Utilization, in all and by zone
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [concat $cells $taps] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= $limit_utilization}] \
    [format "%.1f %% of %.0f um2 (limit %.0f %%)" [expr {100 * $utilization}] $core_area [expr {100 * $limit_utilization}]]

# Row area and cell area in each zone, cut at the zone's edges.
set zone_rows {}
set zone_cells {}
foreach {name left right} [zone_bounds] {
    dict set zone_rows $name 0.0
    dict set zone_cells $name 0.0
}
set zones [zone_bounds]
proc add_overlap {dictionary_name x0 x1 y0 y1} {
    upvar 1 $dictionary_name totals
    foreach {name left right} $::zones {
        set width [expr {min($x1, $right) - max($x0, $left)}]
        if {$width > 0} { dict set totals $name [expr {[dict get $totals $name] + $width * ($y1 - $y0)}] }
    }
}
foreach row [[block] getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    add_overlap zone_rows $x0 $x1 $y0 $y1
}
foreach inst [concat $cells $taps] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    add_overlap zone_cells $x0 $x1 $y0 $y1
}
set worst_zone ""
set worst_share 0.0
set zone_text {}
foreach {name left right} [zone_bounds] {
    set rows [dict get $zone_rows $name]
    set share [expr {$rows > 0 ? [dict get $zone_cells $name] / $rows : 0.0}]
    lappend zone_text [format "%s %.0f%%" $name [expr {100 * $share}]]
    if {$share > $worst_share} { set worst_share $share; set worst_zone $name }
}
result zone_utilization [expr {$worst_share <= $limit_zone_utilization}] [join $zone_text ", "]

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------
set slvt 0
set logic 0
foreach inst $cells {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        incr logic
        if {$vt eq "SL"} { incr slvt }
    }
}
set share [expr {$logic ? double($slvt) / $logic : 0.0}]
result slvt_share [expr {$share <= $limit_slvt_share}] \
    [format "%d of %d cells, %.1f %% (limit %.0f %%)" $slvt $logic [expr {100 * $share}] [expr {100 * $limit_slvt_share}]]

# ----------------------------------------------------------------------------
# Macros: presence, orientation, edges, keep-outs
# ----------------------------------------------------------------------------
# One SRAM for each entry of the macro table (four values an entry)
set ok [expr {[llength $macros] == [llength $macro_sites] / 4}]
set detail "[llength $macros] SRAMs"
foreach {pattern zone_name offset orientation} $macro_sites {
    set inst ""
    foreach candidate $macros {
        if {[regexp "(^|\[./\])${pattern}\[./\]" [$candidate getName]]} { set inst $candidate }
    }
    if {$inst eq ""} { set ok 0; append detail ", $pattern missing"; continue }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [zone $zone_name] left right
    set faults {}
    if {[$inst getOrient] ne $orientation} { lappend faults "orientation [$inst getOrient]" }
    if {abs($y1 - $core_y1) > 0.001} { lappend faults "not on the north edge" }
    if {$x0 < $left + $macro_halo - 0.06 && $x0 > $core_x0 + 0.001} { lappend faults "west keep-out cut" }
    if {$x1 > $right + 0.001} { lappend faults "outside its zone" }
    if {$x0 < $core_x0 - 0.001 || $x1 > $core_x1 + 0.001 || $y0 < $core_y0 - 0.001} { lappend faults "outside the core" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "not fixed" }
    if {fmod(round($y0 * 1000), 48) != 0} { lappend faults "pins off the M4 tracks" }
    if {[llength $faults]} { set ok 0; append detail ", $pattern: [join $faults {, }]" }
}
foreach first $macros {
    lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        lassign [box_um [$second getBBox]] bx0 by0 bx1 by1
        if {$ax0 < $bx1 + 2 * $macro_halo - $floorplan_site_width && $bx0 < $ax1 + 2 * $macro_halo - $floorplan_site_width &&
            $ay0 < $by1 + 2 * $macro_halo - $floorplan_site_width && $by0 < $ay1 + 2 * $macro_halo - $floorplan_site_width} {
            set ok 0
            append detail ", [$first getName] and [$second getName] closer than their keep-outs"
        }
    }
}
result macros $ok $detail

set intruders 0
foreach inst $cells {
    lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        if {$cx0 < $x1 + $macro_halo - 0.001 && $cx1 > $x0 - $macro_halo + 0.001 &&
            $cy0 < $y1 + $macro_halo - 0.001 && $cy1 > $y0 - $macro_halo + 0.001} {
            incr intruders
            if {$intruders <= 3} { puts "  [$inst getName] inside the keep-out of [$macro getName]" }
        }
    }
}
result keep_outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of an SRAM"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
lassign [zone stream] stream_left stream_right
set misplaced {}
foreach term [[block] getBTerms] {
    set name [$term getName]
    set pins [$term getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [box_um $box] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    if {[$term getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_layer} { lappend misplaced "$name on $layer" }
        continue
    }
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend misplaced "$name on $layer" }
    if {$name eq "core_clk"} {
        set side [expr {$y0 < 0.001 && abs($x - $die_x1 / 2) < 0.05 * $die_x1}]
    } elseif {[string match in_* $name]} {
        set side [expr {$y0 < 0.001 && $x >= $stream_left && $x <= $stream_right}]
    } elseif {[string match out_* $name]} {
        set side [expr {$y1 > $die_y1 - 0.001 && $x >= $stream_left && $x <= $stream_right}]
    } else {
        set side [expr {$x0 < 0.001}]
    }
    if {!$side} { lappend misplaced "$name at [format %.2f,%.2f $x $y0]" }
}
result pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "all on their edges"}]

# ----------------------------------------------------------------------------
# Supplies and layers
# ----------------------------------------------------------------------------
set open_supplies {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {![llength $open_supplies]}] \
    [expr {[llength $open_supplies] ? "[llength $open_supplies] open, such as [lrange $open_supplies 0 2]" : "every cell and SRAM on VDD and VSS"}]

# Each SRAM needs M4-M5 vias of both supplies over it.
set m4_vias {}
foreach net_name {VDD VSS} {
    foreach wire [[[block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "M4"} continue
            dict lappend m4_vias $net_name [box_um $box]
        }
    }
}
set starved {}
foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    foreach net_name {VDD VSS} {
        set vias 0
        foreach box [expr {[dict exists $m4_vias $net_name] ? [dict get $m4_vias $net_name] : {}}] {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 >= $x0 && $bx1 <= $x1 && $by0 >= $y0 && $by1 <= $y1} { incr vias }
        }
        if {$vias == 0} { lappend starved "[$macro getName] $net_name" }
    }
}
result sram_supply [expr {![llength $starved]}] \
    [expr {[llength $starved] ? "no M4-M5 vias: $starved" : "M4-M5 vias on both supplies of every SRAM"}]

set supply_layers {}
foreach net_name {VDD VSS} {
    foreach wire [[[block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
set missing_layers {}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $supply_layers $layer]} { lappend missing_layers $layer }
}
result routing_layers [expr {![llength $missing_layers]}] \
    "supply on [lsort [dict keys $supply_layers]][expr {[llength $missing_layers] ? ", missing $missing_layers" : ""}]"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
array set row_taps {}
foreach inst $taps {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend row_taps([format %.3f $y0]) [expr {($x0 + $x1) / 2}]
}
set far 0
foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    set nearest 1e9
    foreach key [list [format %.3f $y0]] {
        if {![info exists row_taps($key)]} continue
        foreach tap $row_taps($key) { set nearest [expr {min($nearest, abs($tap - $centre))}] }
    }
    if {$nearest > $limit_tap_distance} { incr far }
}
result taps [expr {$far == 0}] "$far cells over $limit_tap_distance um from a tap in their row"

# ----------------------------------------------------------------------------
# Bit-slice sites
# ----------------------------------------------------------------------------
set moved 0
set listed 0
set handle [open $sites_file]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name x y orientation
    incr listed
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { incr moved; puts "  $name missing"; continue }
    lassign [box_um [$inst getBBox]] x0 y0
    if {hypot($x0 - $x, $y0 - $y) > $limit_site_distance} {
        incr moved
        if {$moved <= 3} { puts "  $name at [format %.2f,%.2f $x0 $y0], site $x,$y" }
    }
}
close $handle
result bitslice_sites [expr {$listed > 0 && $moved == 0}] "$moved of $listed registers off their sites"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Clock root of a pin: back through buffers, inverters and clock gates,
# remembered by net since thousands of pins share one.
proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set key [$net getName]
    if {[info exists ::clock_roots($key)]} { return $::clock_roots($key) }
    set root ""
    foreach term [$net getBTerms] { set root [$term getName] }
    if {$root eq ""} {
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set inst [$other getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL"} { set root [clock_root $input]; break }
            }
        }
    }
    set ::clock_roots($key) $root
    return $root
}

# The loads of a net, passing through buffers and inverters.
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            set out [[$iterm getInst] findITerm Y]
            if {[$out getNet] ne "NULL"} { lappend found {*}[loads [$out getNet]] }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc drives_port {net name} {
    foreach term [$net getBTerms] { if {[$term getName] eq $name} { return 1 } }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            set out [[$iterm getInst] findITerm Y]
            if {[$out getNet] ne "NULL" && [drives_port [$out getNet] $name]} { return 1 }
        }
    }
    return 0
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chain_faults {}
set lengths {}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set term [[block] findBTerm "scan_in\[$chain\]"]
    set out_name "scan_out\[$chain\]"
    set net [$term getNet]
    set length 0
    set roots {}
    while {1} {
        set next ""
        foreach iterm [loads $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        incr length
        dict set roots [clock_root [$next findITerm CLK]] 1
        set net [[$next findITerm QN] getNet]
        if {$length > 100000} { lappend chain_faults "chain $chain loops"; break }
    }
    incr stitched $length
    if {![drives_port $net $out_name]} { lappend chain_faults "chain $chain does not reach $out_name" }
    set want [expr {$chain == $scan_axi_chain ? "axi_clk" : "core_clk"}]
    if {[dict keys $roots] ne [list $want]} { lappend chain_faults "chain $chain clocked by [dict keys $roots]" }
    if {$chain != $scan_axi_chain} { lappend lengths $length }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > (1 + $limit_chain_spread) * $shortest} {
    lappend chain_faults "core chains from $shortest to $longest flops"
}
if {$stitched != $scan_flops} { lappend chain_faults "$stitched of $scan_flops scan flops in chains" }
result scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "16 chains, core $shortest to $longest flops, $scan_flops flops"}]

set enable_faults 0
foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm SE]]
    if {$root ne "scan_en"} { incr enable_faults }
}

# The enable must reach its thousands of pins through a tree of buffers.
proc tree {net depth} {
    set buffers 0
    set deepest $depth
    set widest 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr widest
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            lassign [tree $out [expr {$depth + 1}]] below deep wide
            incr buffers [expr {$below + 1}]
            set deepest [expr {max($deepest, $deep)}]
            set widest [expr {max($widest, $wide)}]
        }
    }
    list $buffers $deepest $widest
}
lassign [tree [[block] findNet scan_en] 0] tree_buffers tree_depth tree_fanout
result scan_enable [expr {$enable_faults == 0 && $tree_buffers > 0 && $tree_fanout <= $limit_enable_fanout}] \
    "$enable_faults scan flops off scan_en; tree of $tree_buffers buffers, $tree_depth levels, largest fanout $tree_fanout"

puts [expr {$failures ? "FAIL: $failures checks failed" : "PASS: every check passed"}]
exit [expr {$failures ? 1 : 0}]
