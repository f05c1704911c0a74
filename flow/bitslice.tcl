# ============================================================================
# bitslice.tcl
# Bit-ordered placement of datapath registers beside the SRAMs
# ============================================================================

source flow/common.tcl
open_stage 5_scan_swap

set row_height $floorplan_row_height
set site_width $floorplan_site_width
set gap        0.108

# ----------------------------------------------------------------------------
# Row occupancy
# ----------------------------------------------------------------------------
# Each row segment is {x0 x1 orientation}, keyed by the row's bottom in um.
# Cells already placed (taps, end caps) are taken out of it.
array set segments {}
array set occupied {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    set y [format %.3f [microns [$box yMin]]]
    lappend segments($y) [list [microns [$box xMin]] [microns [$box xMax]] [$row getOrient]]
}
set row_bottoms [lsort -real [array names segments]]

proc occupy {y x0 x1} {
    lappend ::occupied([format %.3f $y]) [list $x0 $x1]
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    occupy [microns [$box yMin]] [microns [$box xMin]] [microns [$box xMax]]
}

# The free site nearest to x in the row at y, as {x orientation}, or {}.
proc free_site {y x width} {
    set key [format %.3f $y]
    if {![info exists ::segments($key)]} { return {} }
    set best {}
    foreach segment $::segments($key) {
        lassign $segment left right orientation
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20} {
            set candidate [snap [expr {$x + $step * $width / 2.0}] $::site_width $left]
            if {$candidate < $left || $candidate + $width > $right + 1e-6} continue
            set clear 1
            if {[info exists ::occupied($key)]} {
                foreach span $::occupied($key) {
                    if {$candidate < [lindex $span 1] - 1e-6 && $candidate + $width > [lindex $span 0] + 1e-6} {
                        set clear 0
                        break
                    }
                }
            }
            if {$clear && ($best eq "" || abs($candidate - $x) < abs([lindex $best 0] - $x))} {
                set best [list $candidate $orientation]
            }
            if {$clear} break
        }
    }
    return $best
}

proc nearest_row {y} {
    set best [lindex $::row_bottoms 0]
    foreach bottom $::row_bottoms {
        if {abs($bottom + $::row_height / 2 - $y) < abs($best + $::row_height / 2 - $y)} { set best $bottom }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Placing
# ----------------------------------------------------------------------------
set sites {}

# Places one register as near to (x, row at y) as the rows allow. A positive
# direction fills eastward from x, a negative one westward.
proc place_register {inst x y direction} {
    set width [microns [[$inst getMaster] getWidth]]
    set left [expr {$direction > 0 ? $x : $x - $width}]
    set bottom [nearest_row $y]
    foreach shift {0 1 -1 2 -2 3 -3} {
        set row [format %.3f [expr {$bottom + $shift * $::row_height}]]
        set found [free_site $row $left $width]
        if {[llength $found]} break
    }
    if {![llength $found]} { error "no site for [$inst getName] near $x $y" }
    lassign $found site_x orientation
    $inst setOrient $orientation
    $inst setLocation [dbu $site_x] [dbu $row]
    $inst setPlacementStatus FIRM
    occupy $row $site_x [expr {$site_x + $width}]
    lappend ::sites [list [$inst getName] $site_x $row $orientation]
}

# Registers of one bus as {bit inst} in bit order, matched on names with
# either separator and no escapes. A register suffix (_q, _r, _reg) is allowed.
proc registers {owner bus} {
    set found {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set name [string map {\\ {} / .} [$inst getName]]
        if {[regexp "(^|\\.)${owner}\\.(\[^ \]*\\.)?${bus}(_q|_reg|_r)?\\\[(\[0-9\]+)\\\]" $name -> - - - bit]} {
            lappend found [list $bit $inst]
        }
    }
    if {![llength $found]} { error "no registers $owner.$bus" }
    return [lsort -integer -index 0 $found]
}

proc sram {wrapper} {
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} { return $inst }
    }
    error "no SRAM in $wrapper"
}

# Pin side of a macro (+1 east, -1 west), the x just beyond its keep-out,
# and the centre y of each bit of a bus.
proc pin_side {macro} {
    set box [$macro getBBox]
    set pin_x [microns [[[$macro findITerm clk] getBBox] xMin]]
    if {$pin_x > [microns [expr {([$box xMin] + [$box xMax]) / 2}]]} {
        return [list 1 [expr {[microns [$box xMax]] + $::macro_halo}]]
    }
    return [list -1 [expr {[microns [$box xMin]] - $::macro_halo}]]
}

proc pin_y {macro bus bit} {
    set box [[$macro findITerm "${bus}\[$bit\]"] getBBox]
    microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One column beside the pins: each bit on the row of its pin.
proc place_column {wrapper bus pins} {
    set macro [sram $wrapper]
    lassign [pin_side $macro] direction x
    foreach item [registers $wrapper $bus] {
        lassign $item bit inst
        place_register $inst $x [pin_y $macro $pins $bit] $direction
    }
}

# A block of columns beside the pins, filled row by row in bit order and
# centred on the span of the pins. Returns the x of its far edge.
proc place_block {wrapper bus pins columns} {
    set macro [sram $wrapper]
    lassign [pin_side $macro] direction x
    set items [registers $wrapper $bus]
    set rows [expr {int(ceil([llength $items] / double($columns)))}]
    set centre [expr {([pin_y $macro $pins 0] + [pin_y $macro $pins [expr {[llength $items] - 1}]]) / 2}]
    set first [expr {$centre - ($rows - 1) * $::row_height / 2}]
    set pitch [expr {[microns [[[lindex $items 0 1] getMaster] getWidth]] + $::gap}]
    foreach item $items {
        lassign $item bit inst
        set column [expr {$bit % $columns}]
        set y [expr {$first + ($bit / $columns) * $::row_height}]
        place_register $inst [expr {$x + $direction * $column * $pitch}] $y $direction
    }
    return [expr {$x + $direction * $columns * $pitch}]
}

# Buses side by side from x eastward, each bit on its own row from y.
proc place_columns {owner buses x y} {
    foreach bus $buses {
        set items [registers $owner $bus]
        set width 0
        foreach item $items {
            lassign $item bit inst
            place_register $inst $x [expr {$y + $bit * $::row_height}] 1
            set width [expr {max($width, [microns [[$inst getMaster] getWidth]])}]
        }
        set x [expr {$x + $width + $::gap}]
    }
    return $x
}

# ----------------------------------------------------------------------------
# Ring and tone RAM read registers
# ----------------------------------------------------------------------------
foreach wrapper {u_ring_bank0 u_ring_bank1 u_ring_bank2 u_ring_bank3 u_tone_ant0 u_tone_ant1} {
    place_column $wrapper read_data rd_out
}

# ----------------------------------------------------------------------------
# Delay-profile RAM blocks
# ----------------------------------------------------------------------------
set read_edge    [place_block u_delay_profile read_data    rd_out $bitslice_profile_columns]
set request_edge [place_block u_delay_profile request_data wd_in  $bitslice_profile_columns]

# ----------------------------------------------------------------------------
# Tone window
# ----------------------------------------------------------------------------
# Midway across the resampler bay, each bit on the row of the tone RAMs'
# read pin of the same bit.
lassign [zone resampler] left right
set tone_ram [sram u_tone_ant0]
set centre [expr {($left + $right) / 2}]
foreach item [registers u_resampler tone_window] {
    lassign $item bit inst
    place_register $inst $centre [pin_y $tone_ram rd_out $bit] 1
}

# ----------------------------------------------------------------------------
# Estimator MAC lanes
# ----------------------------------------------------------------------------
# East of the delay-profile blocks, centred between the read and write pin
# spans; the accumulators are the tallest columns at 24 rows.
set profile [sram u_delay_profile]
set x [expr {max($read_edge, $request_edge) + $bitslice_lane_gap}]
set y [expr {([pin_y $profile rd_out 255] + [pin_y $profile wd_in 0]) / 2 - 12 * $row_height}]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set x [place_columns u_estimator.$lane {product_re product_im accumulator_re accumulator_im} $x $y]
    set x [expr {$x + $bitslice_lane_gap}]
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set handle [open $place_dir/bitslice_sites.tsv w]
puts $handle "instance\tx_um\ty_um\torientation"
foreach site $sites {
    lassign $site name x y orientation
    puts $handle [format "%s\t%.3f\t%.3f\t%s" $name $x $y $orientation]
}
close $handle
puts "bit-slice registers placed: [llength $sites]"

save_stage 6_bitslice
