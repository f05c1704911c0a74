# ============================================================================
# power_sources.tcl
# Supply feed points at both ends of the M9 straps
# ============================================================================
# Run by openroad from the repository root. DEF names the layout (default
# the final one). Prints the [power] sources of the sign-off configuration.

source flow/settings.tcl
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/final/charoite_cic.def"}]
set inset 0.8

foreach lef $lef_files { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Each strap is fed at its north and south ends, inset by half a strap width
# so that the point lies on the wire.
foreach net_name {VDD VSS} {
    set points {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set south [expr {double([$box yMin]) / $units + $inset}]
            set north [expr {double([$box yMax]) / $units - $inset}]
            lappend points [format {["M9", %.3f, %.3f]} $x $south] [format {["M9", %.3f, %.3f]} $x $north]
        }
    }
    if {![llength $points]} { error "no M9 straps on $net_name" }
    puts "sources.$net_name = \[[join $points {, }]\]"
}
