# ============================================================================
# check_clocks.tcl
# Clock skew, insertion and SRAM lead of a layout
# ============================================================================
# Run by openroad from the repository root. DEF names the layout (default
# the final one). A DEF without routes is timed on placement estimates.

source flow/settings.tcl
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/final/charoite_cic.def"}]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Times in ps, from the settings
set limit_skew_ss      $check_clock_skew_ss
set limit_insertion_ss $check_clock_insertion_ss
set limit_sram_lead_ff $check_clock_sram_lead_ff

set failures 0
proc result {name ok detail} {
    puts [format "check %-22s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

# ----------------------------------------------------------------------------
# Layout and timing at SS and FF
# ----------------------------------------------------------------------------
foreach lef $lef_files { read_lef $lef }
foreach lib $liberty_files { read_liberty $lib }
foreach lib $liberty_files_ff {
    if {$lib ni $liberty_files} { read_liberty $lib }
}
read_def $def_file

set ::clock_tree_built 1
read_sdc -mode func [lindex $modes 1]
define_scene ss -mode func -liberty $liberty_files
define_scene ff -mode func -liberty $liberty_files_ff
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    set spef [file join [file dirname $def_file] check_clocks.spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
puts "layout $def_file, [expr {$routed ? "extracted" : "placement estimate"}]"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Late arrival of a clock's rising edge, as report_arrival prints it.
proc arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\s*\((\S+) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $line -> name early late] && $name eq $clock} {
            return $late
        }
    }
    return ""
}

# Register clock pins by clock, without SRAMs and clock gates
set registers {}
foreach clock {core_clk axi_clk} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set cell_name [get_property [get_property $cell liberty_cell] name]
        if {$cell_name in $sram_masters || [string match ICG* $cell_name]} continue
        dict lappend registers $clock $pin
    }
}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} { lappend srams [$inst getName] }
}

set summary {}
foreach scene {ss ff} {
    set all {}
    foreach clock {core_clk axi_clk} {
        set times {}
        foreach pin [dict get $registers $clock] {
            set at [arrival $pin $scene $clock]
            if {$at ne ""} { lappend times $at }
        }
        if {![llength $times]} { error "no arrivals of $clock at $scene" }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set summary $scene $clock [list $low $high $mean [llength $times]]
        lappend all {*}$times
        puts [format "%-3s %-9s %5d registers  %7.1f to %7.1f ps, mean %7.1f, skew %5.1f" $scene $clock \
            [llength $times] $low $high $mean [expr {$high - $low}]]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts [format "%-3s both clocks      %7.1f to %7.1f ps, skew %5.1f" $scene $low $high [expr {$high - $low}]]
    set core_mean [lindex [dict get $summary $scene core_clk] 2]
    foreach sram $srams {
        set at [arrival [get_pins $sram/clk] $scene core_clk]
        if {$at eq ""} { error "no core_clk arrival at $sram/clk" }
        dict set summary $scene sram $sram [expr {$core_mean - $at}]
        puts [format "%-3s %-26s %7.1f ps, lead %5.1f" $scene $sram $at [expr {$core_mean - $at}]]
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set worst_skew 0.0
set text {}
foreach clock {core_clk axi_clk} {
    lassign [dict get $summary ss $clock] low high
    set worst_skew [expr {max($worst_skew, $high - $low)}]
    lappend text [format "%s %.1f" $clock [expr {$high - $low}]]
}
result register_skew [expr {$worst_skew <= $limit_skew_ss}] \
    "[join $text {, }] ps at SS (limit $limit_skew_ss)"

set latest 0.0
foreach clock {core_clk axi_clk} {
    set latest [expr {max($latest, [lindex [dict get $summary ss $clock] 1])}]
}
result insertion [expr {$latest <= $limit_insertion_ss}] [format "latest register %.1f ps at SS (limit %.0f)" \
    $latest $limit_insertion_ss]

set least 1e9
dict for {sram lead} [dict get $summary ff sram] {
    set least [expr {min($least, $lead)}]
}
set ss_leads [dict values [dict get $summary ss sram]]
result sram_lead [expr {[llength $srams] == [llength $macro_sites] / 4 && $least >= $limit_sram_lead_ff}] \
    [format "%d SRAMs, least lead %.1f ps at FF (limit %.0f), %.1f to %.1f ps at SS" [llength $srams] $least \
        $limit_sram_lead_ff [tcl::mathfunc::min {*}$ss_leads] [tcl::mathfunc::max {*}$ss_leads]]

puts [expr {$failures ? "FAIL: $failures checks failed" : "PASS: every check passed"}]
exit [expr {$failures ? 1 : 0}]
