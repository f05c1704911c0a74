# ============================================================================
# unit_map.tcl
# Placement picture with the cells coloured by unit
# ============================================================================
# Run by openroad: DEF and PICTURE name the input and the PNG to write.
# SPARES, a pattern of instance names, adds the spare cells in white, and
# LABELS names a table of each cell's unit.

source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set scale 4.0
set units_per_micron [$block getDbUnitsPerMicron]

# Palette: background, rows, SRAM, bit-slice site, other, then the units.
set palette {
    0 0 0   40 40 40   150 150 150   255 140 0   110 110 110
    230 60 60   60 110 240   240 220 60   70 200 90   70 210 220   220 80 220
}
set unit_colours {
    u_estimator 5 u_resampler 6 u_crs_gen 7 u_regs 8 u_sequencer 8
    u_stream_in 9 u_ring 9 u_canceller 9 u_stream_out 9
    u_ring_bank 10 u_tone_ant 10 u_delay_profile 10
}

# Spare cells take a colour of their own, added only when asked for, so the
# picture of a layout without spares stays as it was.
set spares [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : ""}]
if {$spares ne ""} {
    lappend palette 255 255 255
    puts "legend: estimator red, resampler blue, CRS generator yellow, registers and sequencer green,\
          stream, ring and canceller cyan, SRAM wrappers magenta, bit-slice registers orange,\
          SRAM macros and other cells grey, spare cells ($spares) white"
}

set die [$block getDieArea]
set width  [expr {int(ceil([$die xMax] * $scale / $units_per_micron))}]
set height [expr {int(ceil([$die yMax] * $scale / $units_per_micron))}]
set blank [lrepeat $width 0]
set pixels [lrepeat $height $blank]

proc paint {box colour} {
    global pixels scale units_per_micron width height
    set x0 [expr {max(0, int([$box xMin] * $scale / $units_per_micron))}]
    set x1 [expr {min($width - 1, int(ceil([$box xMax] * $scale / $units_per_micron)) - 1)}]
    set y0 [expr {max(0, int([$box yMin] * $scale / $units_per_micron))}]
    set y1 [expr {min($height - 1, int(ceil([$box yMax] * $scale / $units_per_micron)) - 1)}]
    for {set y $y0} {$y <= $y1} {incr y} {
        set row [expr {$height - 1 - $y}]
        set line [lindex $pixels $row]
        for {set x $x0} {$x <= $x1} {incr x} { lset line $x $colour }
        lset pixels $row $line
    }
}

foreach row [$block getRows] { paint [$row getBBox] 1 }

set fixed {}
if {[info exists ::env(SITES)] && [file exists $::env(SITES)]} {
    set handle [open $::env(SITES)]
    gets $handle
    while {[gets $handle line] >= 0} { dict set fixed [lindex [split $line \t] 0] 1 }
    close $handle
}

# Registers carry their unit in their names; the gates between them do not.
# Each unnamed gate takes the unit that most of its neighbours on small nets
# have, over a few rounds.
set label {}
set open {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach {prefix unit_colour} $unit_colours {
        if {[string match ${prefix}* $name]} { dict set label $name $unit_colour; break }
    }
    if {![dict exists $label $name] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        lappend open $inst
    }
}
for {set round 0} {$round < 12 && [llength $open]} {incr round} {
    set found {}
    set still {}
    foreach inst $open {
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pins [$net getITerms]
            if {[llength $pins] > 16} continue
            foreach other $pins {
                set other_name [[$other getInst] getName]
                if {[dict exists $label $other_name]} { dict incr votes [dict get $label $other_name] }
            }
        }
        if {[dict size $votes]} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            dict set found [$inst getName] $best
        } else {
            lappend still $inst
        }
    }
    set label [dict merge $label $found]
    set open $still
}

# Unit of each cell, when LABELS names a table to write
if {[info exists ::env(LABELS)]} {
    set unit_names {5 estimator 6 resampler 7 crs_generator 8 registers 9 stream_ring_canceller 10 sram_wrappers}
    set handle [open $::env(LABELS) w]
    puts $handle "instance\tunit"
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            set unit sram_macros
        } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
            continue
        } elseif {$spares ne "" && [string match $spares $name]} {
            set unit spare_cells
        } elseif {[dict exists $label $name]} {
            set unit [dict get $unit_names [dict get $label $name]]
        } else {
            set unit unassigned
        }
        puts $handle "$name\t$unit"
    }
    close $handle
}

# Fill, decap and taps are left out, so a finished layout shows its logic.
set mix {}
set spare_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { paint [$inst getBBox] 2; continue }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {$spares ne "" && [string match $spares $name]} {
        lappend spare_cells $inst
        continue
    }
    if {[dict exists $fixed $name]} {
        set colour 3
    } elseif {[dict exists $label $name]} {
        set colour [dict get $label $name]
    } else {
        set colour 4
    }
    paint [$inst getBBox] $colour
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr mix $colour,$flavour
    }
}

# Spares go on top, so no neighbour's edge pixel hides a group.
foreach inst $spare_cells {
    paint [$inst getBBox] 11
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr mix 11,$flavour
    }
}
if {$spares ne ""} { puts "spare cells drawn: [llength $spare_cells]" }

# Threshold mix by unit, when MIX names a table to write
if {[info exists ::env(MIX)]} {
    set handle [open $::env(MIX) w]
    puts $handle [format "%-22s %7s %7s %7s %7s %6s %6s" unit cells L R SL "L %" "SL %"]
    set totals {L 0 R 0 SL 0}
    set units {5 estimator 6 resampler 7 crs_generator 8 registers 9 stream_ring_canceller
               10 sram_wrappers 3 bitslice_registers 4 clock_and_port_buffers}
    if {$spares ne ""} { lappend units 11 spare_cells }
    foreach {colour unit} $units {
        set row {}
        foreach flavour {L R SL} {
            set count [expr {[dict exists $mix $colour,$flavour] ? [dict get $mix $colour,$flavour] : 0}]
            lappend row $count
            dict incr totals $flavour $count
        }
        lassign $row low regular super
        set cells [expr {$low + $regular + $super}]
        puts $handle [format "%-22s %7d %7d %7d %7d %6.1f %6.1f" $unit $cells $low $regular $super \
            [expr {$cells ? 100.0 * $low / $cells : 0}] [expr {$cells ? 100.0 * $super / $cells : 0}]]
    }
    set cells [expr {[dict get $totals L] + [dict get $totals R] + [dict get $totals SL]}]
    puts $handle [format "%-22s %7d %7d %7d %7d %6.1f %6.1f" total $cells [dict get $totals L] [dict get $totals R] \
        [dict get $totals SL] [expr {100.0 * [dict get $totals L] / $cells}] [expr {100.0 * [dict get $totals SL] / $cells}]]
    close $handle
}

# PNG with a palette: one filter byte before each row.
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach line $pixels { append raw [binary format cc* 0 $line] }
set handle [open $::env(PICTURE) wb]
puts -nonewline $handle [binary format H* 89504e470d0a1a0a]
puts -nonewline $handle [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $handle [chunk PLTE [binary format c* $palette]]
puts -nonewline $handle [chunk IDAT [zlib compress $raw]]
puts -nonewline $handle [chunk IEND ""]
close $handle
