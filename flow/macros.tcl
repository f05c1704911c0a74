# ============================================================================
# macros.tcl
# SRAM placement, keep-outs and taps
# ============================================================================

source flow/common.tcl
open_stage 1_floorplan

set core [[block] getCoreArea]
set core_top [microns [$core yMax]]
set core_x0  [microns [$core xMin]]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Each macro is found by its master and named by the wrapper around it. Its
# top edge is flush with the core's north edge.
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} { lappend macros $inst }
}
if {[llength $macros] != 7} {
    error "found [llength $macros] SRAM macros, expected 7"
}

foreach {pattern zone_name offset orientation} $macro_sites {
    set matches {}
    foreach inst $macros {
        if {[regexp "(^|\[./\])${pattern}(\[./\]|$)" [$inst getName]]} { lappend matches $inst }
    }
    if {[llength $matches] != 1} {
        error "$pattern matches [llength $matches] SRAM macros"
    }
    set inst [lindex $matches 0]
    set master [$inst getMaster]
    lassign [zone $zone_name] left right
    if {$offset eq "east"} {
        set x [expr {$right - [microns [$master getWidth]]}]
    } else {
        set x [snap [expr {$left + $offset}] $floorplan_site_width $core_x0]
    }
    set y [expr {$core_top - [microns [$master getHeight]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    $inst setHalo [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
    puts [format "macro %-16s %-28s at %8.3f %8.3f %s" $pattern [$inst getName] $x $y $orientation]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_macros
