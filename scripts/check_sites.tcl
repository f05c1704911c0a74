# ============================================================================
# check_sites.tcl
# Bit-slice registers on their sites in a later layout
# ============================================================================
# Run by openroad from the repository root. DEF names the layout (default
# the final one), SITES the sites that bitslice.tcl wrote.

source flow/settings.tcl
set def_file   [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/final/charoite_cic.def"}]
set sites_file [expr {[info exists ::env(SITES)] ? $::env(SITES) : "$place_dir/bitslice_sites.tsv"}]
set limit_site_distance 1.0

foreach lef $lef_files { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
set moved 0
set listed 0
set worst 0.0
set handle [open $sites_file]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name x y orientation
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr moved
        puts "  $name missing"
        continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(double([$box xMin]) / $units - $x, double([$box yMin]) / $units - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $limit_site_distance} {
        incr moved
        if {$moved <= 5} { puts [format "  %s %.2f um from its site %s,%s" $name $distance $x $y] }
    }
}
close $handle

set ok [expr {$listed > 0 && $moved == 0}]
puts [format "check %-22s %s  %d of %d registers off their sites, farthest %.2f um (limit %.1f), in %s" \
    bitslice_sites [expr {$ok ? "PASS" : "FAIL"}] $moved $listed $worst $limit_site_distance $def_file]
puts [expr {$ok ? "PASS: every check passed" : "FAIL: 1 checks failed"}]
exit [expr {$ok ? 0 : 1}]
