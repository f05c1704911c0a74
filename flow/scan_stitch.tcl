# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

source flow/common.tcl
open_stage 7_global

set db [ord::get_db]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -cells -clock $clock -edge_triggered] {
        set inst [[block] findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}
set core_flops [scan_flops core_clk]
set axi_flops  [scan_flops axi_clk]

set total 0
foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
}
foreach inst $axi_flops { set on_axi([$inst getName]) 1 }
foreach inst $core_flops {
    if {[info exists on_axi([$inst getName])]} { error "[$inst getName] is clocked by both clocks" }
}
if {[llength $core_flops] + [llength $axi_flops] != $total} {
    error "[expr {$total - [llength $core_flops] - [llength $axi_flops]}] scan flops have no clock"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs east along the lower half of its band and back west along the
# upper half, so both of its ends lie near the scan ports on the west edge.
proc loop_order {insts} {
    set points [lmap inst $insts { list $inst {*}[centre $inst] }]
    set points [lsort -real -index 2 $points]
    set half [expr {[llength $points] / 2}]
    set lower [lsort -real -index 1 [lrange $points 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 1 [lrange $points $half end]]
    lmap point [concat $lower $upper] { lindex $point 0 }
}

# Core flops are cut into bands of equal count from south to north.
set by_height [lmap inst $core_flops { list $inst [lindex [centre $inst] 1] }]
set by_height [lmap item [lsort -real -index 1 $by_height] { lindex $item 0 }]
set chains {}
set count [llength $by_height]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_core_chains}]
    set last  [expr {($chain + 1) * $count / $scan_core_chains - 1}]
    lappend chains $chain core_clk [loop_order [lrange $by_height $first $last]]
}
lappend chains $scan_axi_chain axi_clk [loop_order $axi_flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_term {name} {
    set term [[block] findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    return $term
}

# The output port gets a net of its own, and the tie cell or driver that
# held it is cut off.
proc free_output {name} {
    set term [port_term $name]
    set old [$term getNet]
    set net [odb::dbNet_create [block] "scan_out_$name"]
    $term disconnect
    $term connect $net
    if {$old ne "NULL"} {
        if {[llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
            }
            odb::dbNet_destroy $old
        }
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set end_serial 0
set handle [open $place_dir/scan_chains.tsv w]
puts $handle "chain\tclock\tposition\tinstance\tinverted"
foreach {chain clock flops} $chains {
    set in_term [port_term "scan_in\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "scan_in_$chain"]
        $in_term connect $previous
    }
    set position 0
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        puts $handle "$chain\t$clock\t$position\t[$inst getName]\t[expr {$position % 2}]"
        incr position
    }

    # Every stage inverts, so an odd chain ends in an inverter and each
    # chain passes its input unchanged.
    set out_net [free_output "scan_out\[$chain\]"]
    set odd [expr {[llength $flops] % 2}]
    set master [$db findMaster [expr {$odd ? $scan_end_inverter : $scan_end_cell}]]
    set end [odb::dbInst_create [block] $master "scan_end_$chain"]
    [$end findITerm A] connect $previous
    [$end findITerm Y] connect $out_net
    set last [lindex $flops end]
    $end setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $end setPlacementStatus PLACED
    puts [format "chain %2d %-8s %5d flops, ends in %s" $chain $clock [llength $flops] [$master getName]]
}
close $handle
global_connect

save_stage 8_scan_stitch
