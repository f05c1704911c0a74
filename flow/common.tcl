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

proc save_stage {stage} {
    write_db $::place_dir/$stage.odb
    write_def $::place_dir/$stage.def
}

proc block {} { ord::get_db_block }

proc microns {value} { expr {double($value) / [[block] getDbUnitsPerMicron]} }
proc dbu {value}     { expr {round($value * [[block] getDbUnitsPerMicron])} }

# Zone bounds west to east, as {name x0 x1} in um, scaled to the core.
proc zone_bounds {} {
    set core [[block] getCoreArea]
    set x0 [microns [$core xMin]]
    set width [expr {[microns [$core xMax]] - $x0}]
    set fixed 0.0
    set scaled 0.0
    foreach {name size kind} $::floorplan_zones {
        if {$kind eq "fixed"} { set fixed [expr {$fixed + $size}] } else { set scaled [expr {$scaled + $size}] }
    }
    set factor [expr {($width - $fixed) / $scaled}]
    set bounds {}
    foreach {name size kind} $::floorplan_zones {
        set size [expr {$kind eq "fixed" ? $size : $size * $factor}]
        lappend bounds $name $x0 [expr {$x0 + $size}]
        set x0 [expr {$x0 + $size}]
    }
    return $bounds
}

proc zone {name} {
    foreach {zone x0 x1} [zone_bounds] { if {$zone eq $name} { return [list $x0 $x1] } }
    error "no zone $name"
}

proc snap {value step {origin 0.0}} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}
