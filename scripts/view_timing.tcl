# ============================================================================
# view_timing.tcl
# Flat port timing of the routed macro at one corner
# ============================================================================
# Run by the layout tool from the repository root, with CORNER (ss or ff),
# DEF, SPEF, VIEW_SDC and TABLE set. Times are in ps.

source flow/settings.tcl

set corner $::env(CORNER)
set corner_libs [dict get [dict create ss $liberty_files ff $liberty_files_ff] $corner]
foreach lef $lef_files { read_lef $lef }
foreach lib $corner_libs { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The views carry no clock uncertainty, so it is taken off here too.
set clocks {core_clk axi_clk}
set_clock_uncertainty 0 [get_clocks $clocks]
foreach from $clocks {
    foreach to $clocks {
        if {$from ne $to} { set_clock_uncertainty -from $from -to $to 0 }
    }
}

# Slack of the worst path, or its arrival after the launching edge; "" if
# there is no path.
proc worst {kind args} {
    with_output_to_variable text [list report_checks {*}$args -format full]
    if {$kind eq "slack" && [regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> value]} { return $value }
    if {$kind eq "arrival" && [regexp {(-?[0-9.]+)\s+data arrival time} $text -> value]} {
        regexp {(-?[0-9.]+)\s+clock \S+ \(rise edge\)} $text -> edge
        return [expr {$value - $edge}]
    }
    return ""
}

proc figure {value {offset 0} {sign 1}} {
    if {$value eq ""} { return "-" }
    format %.2f [expr {$offset + $sign * $value}]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set handle [open $::env(TABLE) w]
puts $handle "port\tclock\tlate\tearly"
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(core_clk|axi_clk|scan_en)$}]
set outputs [lmap port [all_outputs] { get_full_name $port }]

# ----------------------------------------------------------------------------
# Inputs: setup and hold at the port against the clock pin
# ----------------------------------------------------------------------------
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock [get_ports $inputs]
    foreach port $inputs {
        set setup [worst slack -from [get_ports $port] -path_group $clock -path_delay max]
        set hold  [worst slack -from [get_ports $port] -path_group $clock -path_delay min]
        if {$setup eq "" && $hold eq ""} continue
        puts $handle [join [list $port $clock [figure $setup $period -1] [figure $hold 0 -1]] \t]
    }
}

# ----------------------------------------------------------------------------
# Outputs: latest and earliest arrival after the launching clock's edge
# ----------------------------------------------------------------------------
foreach clock $clocks {
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach port $outputs {
        set late  [worst arrival -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
        set early [worst arrival -from [get_clocks $clock] -to [get_ports $port] -path_delay min]
        if {$late eq "" && $early eq ""} continue
        puts $handle [join [list $port $clock [figure $late] [figure $early]] \t]
    }
}
close $handle
