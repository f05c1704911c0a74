# ============================================================================
# eco.tcl
# Spare cells connected and their nets routed alone
# ============================================================================
# Runs on the base's final DEF. Every net that the patch does not touch is
# made special, with its wires copied as special shapes, so that the router
# sees them as fixed and routes only the patched nets.

source flow/settings.tcl
set_thread_count $threads

set base_def   $::env(ECO_BASE_DEF)
set patch_file $::env(ECO_PATCH)
set out_dir    $::env(ECO_OUT)
set eco_layers $::env(ECO_LAYERS)
file mkdir $out_dir

foreach lef $lef_files { read_lef $lef }
read_def $base_def
source $patch_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------
proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

proc eco_iterm {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} { error "no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $instance/$pin" }
    return $iterm
}

set moved 0
foreach connection $eco_connections {
    lassign $connection instance pin name
    set iterm [eco_iterm $instance $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [eco_net $name]
    incr moved
}
foreach cut $eco_cuts {
    lassign $cut instance pin old new
    set iterm [eco_iterm $instance $pin]
    if {[[$iterm getNet] getName] ne $old} { error "$instance/$pin is not on $old" }
    $iterm disconnect
    $iterm connect [eco_net $new]
    incr moved
}
puts "eco: $moved pins connected"

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# A tapped net whose wires use a layer that the fix must not change keeps
# them. Its new loads are routed as a branch to the nearest of its old load
# pins, which the branch net borrows here; the splice adds the branch's
# wires and loads to the net.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set branches [open $out_dir/branches.tsv w]
set index 0
foreach name $eco_branched_nets {
    set net [$block findNet $name]
    set added {}
    foreach connection $eco_connections {
        lassign $connection instance pin target
        if {$target eq $name} { lappend added [eco_iterm $instance $pin] }
    }
    if {![llength $added]} { error "branched net $name has no new load" }
    lassign [centre [[lindex $added 0] getInst]] x y
    set nearest ""
    set best 1e18
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [lsearch -exact $added $iterm] >= 0} continue
        lassign [centre [$iterm getInst]] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $best} { set best $distance; set nearest $iterm }
    }
    if {$nearest eq ""} { error "branched net $name has no old load" }
    set branch [odb::dbNet_create $block eco2_branch_[incr index]]
    foreach iterm [concat $added [list $nearest]] {
        $iterm disconnect
        $iterm connect $branch
    }
    puts $branches [join [list [$branch getName] $name [[$nearest getInst] getName] [[$nearest getMTerm] getName]] \t]
    set eco_changed_nets [lsearch -all -inline -not -exact $eco_changed_nets $name]
    lappend eco_changed_nets [$branch getName]
}
close $branches

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# A held net's wire becomes special shapes of its own. Patched nets lose
# their wires and are routed again.
set changed [dict create]
foreach name $eco_changed_nets { dict set changed $name 1 }

set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
    if {[$net isSpecial]} continue
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held with $shapes shapes"

foreach name $eco_changed_nets {
    if {[$block findNet $name] eq "NULL"} { error "patched net $name missing" }
}

# ----------------------------------------------------------------------------
# Routing of the patched nets
# ----------------------------------------------------------------------------
set_routing_layers -signal $eco_layers
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $out_dir/route_drc.rpt

write_def $out_dir/routed.def
