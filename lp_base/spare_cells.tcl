# ============================================================================
# spare_cells.tcl
# Spare cell groups on a grid over the core
# ============================================================================
# Sourced by flow/repair.tcl on the stitched stage. Logic that a group lands
# on is moved by the detailed placement that follows.

set core [[block] getCoreArea]
set first_row [lindex [[block] getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_base [lindex [$first_row getOrigin] 1]

# ----------------------------------------------------------------------------
# Free spans of each row
# ----------------------------------------------------------------------------
proc subtract {spans taken} {
    set free {}
    foreach span $spans {
        lassign $span x0 x1
        foreach cut [lsort -integer -index 0 $taken] {
            lassign $cut c0 c1
            if {$c1 <= $x0 || $c0 >= $x1} continue
            if {$c0 > $x0} { lappend free [list $x0 $c0] }
            set x0 [expr {max($x0, $c1)}]
        }
        if {$x1 > $x0} { lappend free [list $x0 $x1] }
    }
    return [lsort -integer -index 0 $free]
}

proc intersect {first second} {
    set both {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x1 > $x0} { lappend both [list $x0 $x1] }
        }
    }
    return $both
}

# Rows covered by a box, as indices from the lowest row
proc rows_under {y0 y1} {
    set first [expr {max(0, ($y0 - $::row_base) / $::row_height)}]
    set last [expr {min($::row_count - 1, ($y1 - $::row_base + $::row_height - 1) / $::row_height - 1)}]
    return [list $first $last]
}

set row_spans {}
set row_orient {}
foreach row [[block] getRows] {
    lassign [$row getOrigin] x y
    set x1 [expr {min([$core xMax], $x + [$row getSiteCount] * [$row getSpacing])}]
    set index [expr {($y - $row_base) / $row_height}]
    dict lappend row_spans $index [list [expr {max([$core xMin], $x)}] $x1]
    dict set row_orient $index [$row getOrient]
}
set row_count [expr {[lindex [lsort -integer [dict keys $row_spans]] end] + 1}]

# Keep-outs: macros with halo, blockages, fixed cells
set halo [dbu $macro_halo]
set keepouts {}
set macro_boxes {}
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set outline [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lappend keepouts $outline
        lappend macro_boxes $outline
    } elseif {[$inst isFixed]} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set taken {}
foreach outline $keepouts {
    lassign $outline x0 y0 x1 y1
    lassign [rows_under $y0 $y1] low high
    for {set index $low} {$index <= $high} {incr index} { dict lappend taken $index [list $x0 $x1] }
}
set free {}
set open_rows {}
dict for {index spans} $row_spans {
    set cuts [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
    dict set free $index [subtract $spans $cuts]
    set macro_cuts {}
    foreach outline $macro_boxes {
        lassign $outline x0 y0 x1 y1
        lassign [rows_under $y0 $y1] low high
        if {$index >= $low && $index <= $high} { lappend macro_cuts [list $x0 $x1] }
    }
    dict set open_rows $index [subtract $spans $macro_cuts]
}

# ----------------------------------------------------------------------------
# Group layout
# ----------------------------------------------------------------------------
# The group fills two rows. Cells go to the row with the less width so far,
# widest first, so the two rows end close together.
set db [ord::get_db]
set members {}
set number 0
foreach {master count} $spare_group {
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend members $number $master
        incr number
    }
}
lappend members tie $spare_tie_cell

set by_width {}
foreach {suffix master} $members {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "spare cell $master is not in the library" }
    lappend by_width [list $suffix $master [$cell getWidth]]
}
set row_cells {0 {} 1 {}}
set row_width {0 0 1 0}
foreach member [lsort -integer -decreasing -index 2 $by_width] {
    set tier [expr {[dict get $row_width 0] <= [dict get $row_width 1] ? 0 : 1}]
    dict lappend row_cells $tier $member
    dict incr row_width $tier [lindex $member 2]
}
set group_width [expr {max([dict get $row_width 0], [dict get $row_width 1])}]

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# Nearest pair of rows to a grid point that are both free over the group
# width. The centre of a group lies on the boundary between its rows.
proc nearest_site {centre_x centre_y} {
    set best ""
    set best_distance ""
    for {set index 0} {$index < $::row_count - 1} {incr index} {
        set dy [expr {$::row_base + ($index + 1) * $::row_height - $centre_y}]
        if {$best_distance ne "" && $dy * $dy >= $best_distance} continue
        set lower [expr {[dict exists $::free $index] ? [dict get $::free $index] : {}}]
        set upper [expr {[dict exists $::free [expr {$index + 1}]] ? [dict get $::free [expr {$index + 1}]] : {}}]
        foreach span [intersect $lower $upper] {
            lassign $span x0 x1
            set low [expr {[$::core xMin] + (($x0 - [$::core xMin] + $::site_width - 1) / $::site_width) * $::site_width}]
            set high [expr {[$::core xMin] + (($x1 - $::group_width - [$::core xMin]) / $::site_width) * $::site_width}]
            if {$high < $low} continue
            set x [expr {[$::core xMin] + round(($centre_x - $::group_width / 2.0 - [$::core xMin]) / $::site_width) * $::site_width}]
            set x [expr {min($high, max($low, $x))}]
            set dx [expr {$x + $::group_width / 2.0 - $centre_x}]
            set distance [expr {$dx * $dx + $dy * $dy}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $x $index]
                set best_distance $distance
            }
        }
    }
    return $best
}

set pitch_x [dbu $spare_pitch_x]
set pitch_y [dbu $spare_pitch_y]
set groups {}
set group 0
for {set centre_y [expr {[$core yMin] + $pitch_y / 2}]} {$centre_y < [$core yMax]} {incr centre_y $pitch_y} {
    for {set centre_x [expr {[$core xMin] + $pitch_x / 2}]} {$centre_x < [$core xMax]} {incr centre_x $pitch_x} {
        set site [nearest_site $centre_x $centre_y]
        if {$site eq ""} { error "no room for spare group $group near [microns $centre_x] [microns $centre_y]" }
        lassign $site x index
        foreach tier {0 1} {
            set row [expr {$index + $tier}]
            dict set free $row [subtract [dict get $free $row] [list [list $x [expr {$x + $group_width}]]]]
        }
        lappend groups $group $x $index
        incr group
    }
}

# ----------------------------------------------------------------------------
# Cells and tie nets
# ----------------------------------------------------------------------------
set spare_names {}
set tie_nets {}
set table {}
set clock_net [[block] findNet $spare_clock]
if {$clock_net eq "NULL"} { error "no clock net $spare_clock for the spare flip-flops" }
foreach {group x index} $groups {
    set net [odb::dbNet_create [block] spare_${group}_low]
    lappend tie_nets [$net getName]
    foreach tier {0 1} {
        set row [expr {$index + $tier}]
        set y [expr {$row_base + $row * $row_height}]
        set left $x
        foreach member [dict get $row_cells $tier] {
            lassign $member suffix master width
            set name spare_${group}_$suffix
            set inst [odb::dbInst_create [block] [$db findMaster $master] $name]
            $inst setOrient [dict get $row_orient $row]
            $inst setLocation $left $y
            # odb refuses FIXED here. FIRM holds the cell as well and is written
            # to the DEF as FIXED.
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set io [[$iterm getMTerm] getIoType]
                set kind [[$iterm getMTerm] getSigType]
                if {$kind in {POWER GROUND}} continue
                if {$suffix eq "tie" && $io eq "OUTPUT"} { $iterm connect $net }
                if {$suffix eq "tie" || $io ne "INPUT"} continue
                # A flip-flop without a clock leaves the timing unclean, so
                # spare flip-flops join the tree.
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $net
                }
            }
            lappend spare_names $name
            lappend table [list $name $master [microns $left] [microns $y] $group]
            incr left $width
        }
    }
}

# Repair, sizing and buffering must pass over the spares and their ties.
set_dont_touch [get_cells $spare_names]
set_dont_touch [get_nets $tie_nets]
global_connect

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Wire length along the axes from every tenth site of every row outside the
# macro keep-outs to the nearest group centre
set centres {}
foreach {group x index} $groups {
    lappend centres [expr {$x + $group_width / 2.0}] [expr {$row_base + ($index + 1) * $row_height}]
}
set farthest {0 0 0}
dict for {index spans} $open_rows {
    set y [expr {$row_base + ($index + 0.5) * $row_height}]
    foreach span $spans {
        lassign $span x0 x1
        for {set x $x0} {$x <= $x1} {incr x [expr {10 * $site_width}]} {
            set nearest ""
            foreach {gx gy} $centres {
                set distance [expr {abs($x - $gx) + abs($y - $gy)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            if {$nearest > [lindex $farthest 0]} { set farthest [list $nearest $x $y] }
        }
    }
}
lassign $farthest reach reach_x reach_y

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir $place_dir/reports
set handle [open $place_dir/reports/spare_cells.tsv w]
puts $handle [join {instance cell x_um y_um group} \t]
foreach line $table {
    lassign $line name master x y group
    puts $handle [format "%s\t%s\t%.3f\t%.3f\t%d" $name $master $x $y $group]
}
close $handle
puts [format "spare cells: %d groups, %d cells, farthest site %.1f um of wire from a group, at %.1f %.1f" \
    [expr {[llength $groups] / 3}] [llength $spare_names] [microns $reach] [microns $reach_x] [microns $reach_y]]
