# ============================================================================
# common.tcl
# Loading and saving of the layout stages
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

# Commands of the layout tool that OpenROAD lacks come as procs from a hook
# file. Without one, the steps that need them are left out.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
proc hook {name args} {
    if {[info commands ::$name] eq ""} {
        puts "hook $name not given, step left out"
        return ""
    }
    return [::$name {*}$args]
}

proc read_kit {} {
    foreach lef $::lef_files { read_lef $lef }
    foreach lib $::liberty_files { read_liberty $lib }
}

# Both modes at SS. func is read first, so it is the mode of commands.
proc read_modes {} {
    foreach {mode sdc} $::modes {
        read_sdc -mode $mode $sdc
        define_scene ${mode}_ss -mode $mode -liberty $::liberty_files
    }
    set_mode func
    source $::platform/setRC.tcl
}

proc open_stage {stage} {
    read_kit
    read_db $::place_dir/$stage.odb
    read_modes
}

# Both modes at SS and FF, for the stages after the tree. The FF libraries
# must be read before the first scene exists.
proc open_stage_corners {stage} {
    read_kit
    foreach lib $::liberty_files_ff {
        if {$lib ni $::liberty_files} { read_liberty $lib }
    }
    read_db $::place_dir/$stage.odb
    read_modes
    foreach {mode sdc} $::modes {
        define_scene ${mode}_ff -mode $mode -liberty $::liberty_files_ff
    }
    set_mode func
}

proc save_stage {stage} {
    write_db $::place_dir/$stage.odb
    write_def $::place_dir/$stage.def
}

proc block {} { ord::get_db_block }

proc microns {value} { expr {double($value) / [[block] getDbUnitsPerMicron]} }
proc dbu {value}     { expr {round($value * [[block] getDbUnitsPerMicron])} }

# Zone bounds west to east, as {name x0 x1} in um
proc zone_bounds {} {
    return $::floorplan_zones
}

proc zone {name} {
    foreach {zone x0 x1} [zone_bounds] { if {$zone eq $name} { return [list $x0 $x1] } }
    error "no zone $name"
}

proc snap {value step {origin 0.0}} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# Reads each mode's constraints again, with port budgets taken from the
# built tree.
proc read_modes_after_tree {} {
    set ::clock_tree_built 1
    foreach {mode sdc} $::modes {
        set_mode $mode
        read_sdc -mode $mode $sdc
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Late arrival of a clock's rising edge at a pin, in ps, or "" if none.
proc clock_arrival {pin scene {clock ""}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\s*\((\S+) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $line -> name early late]} {
            if {$clock eq "" || $clock eq $name} { return $late }
        }
    }
    return ""
}

# Worst slack and total of the misses, by mode, corner, clock and check.
proc write_timing_summary {file} {
    set handle [open $file w]
    puts $handle [format "%-11s %-7s %-9s %10s %12s %10s %12s" mode corner clock setup_wns setup_tns hold_wns hold_tns]
    foreach {mode sdc} $::modes {
        set_mode $mode
        foreach corner {ss ff} {
            foreach clock {core_clk axi_clk} {
                set row [list $mode $corner $clock]
                foreach delay {max min} {
                    lassign [group_slacks ${mode}_$corner $clock $delay] worst total
                    lappend row $worst $total
                }
                puts $handle [format "%-11s %-7s %-9s %10s %12.1f %10s %12.1f" {*}$row]
            }
        }
    }
    set_mode func
    close $handle
}

proc group_slacks {scene clock delay} {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay $delay -path_group $clock \
        -group_path_count 100000 -format end]
    set worst ""
    set total 0.0
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}] }
        }
    }
    list $worst $total
}

# Cell count and threshold mix of the standard cells, fill left out.
proc write_cell_mix {file} {
    array set flavour {L 0 R 0 SL 0}
    set cells 0
    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
            incr flavour($vt)
            incr cells
        }
    }
    set handle [open $file w]
    puts $handle [format "%-4s %7d" cells $cells]
    foreach vt {L R SL} {
        puts $handle [format "%-4s %7d %6.1f %%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
    }
    close $handle
}
