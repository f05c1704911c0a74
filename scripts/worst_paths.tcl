# ============================================================================
# worst_paths.tcl
# Worst paths of the routed layout by unit and cause
# ============================================================================

source flow/settings.tcl
set def_file   [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/final/charoite_cic.def"}]
set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set spef_file  [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/signoff/full/parasitics/$corner.spef"}]
set path_count 10

# Setup is judged at SS and hold at FF, each corner in a session of its own
set check_of   {SS max FF min}
set library_of [list SS $liberty_files FF $liberty_files_ff]

# Limits of the cause labels: share of the data path in wires, fanout of
# one net and share of its stage, capture clock later than launch in ps
set wire_share   0.35
set wide_fanout  16
set fanout_share 0.15
set skew_limit   20.0

proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+[0-9]*)[./]} $name -> unit]} { return $unit }
    if {[regexp {^[^/]+$} $name]} { return port }
    return top
}

proc is_sram {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    expr {[get_name [[$pin instance] liberty_cell]] in $::sram_masters}
}

if {[catch {

if {![dict exists $check_of $corner]} { error "CORNER must be SS or FF, not $corner" }
set delay [dict get $check_of $corner]

# ----------------------------------------------------------------------------
# Layout and timing
# ----------------------------------------------------------------------------
foreach lef $lef_files { read_lef $lef }
foreach lib [dict get $library_of $corner] { read_liberty $lib }
read_def $def_file

if {![file readable $spef_file]} { error "no parasitics at $spef_file" }

read_spef $spef_file
set ::clock_tree_built 1
read_sdc [dict get $modes func]
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets ask for clock arrivals, after which the timer keeps each
# net's reduced model, so the parasitics are read once more.
read_spef $spef_file
set_cmd_units -time ps -capacitance fF

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { error "cannot read report_parasitic_annotation" }
set unannotated_pins {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { lappend unannotated_pins $name }
}
if {[llength $unannotated_pins] != $unannotated} { error "cannot read the unannotated drivers" }
puts "layout $def_file, parasitics $spef_file, corner $corner, mode func, $unannotated unannotated drivers"

# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------
# Arrival of the launching clock edge at a register's clock pin, late for
# setup and early for hold; 0 at a port
proc launch_latency {start_pin clock} {
    if {[$start_pin is_top_level_port]} { return 0.0 }
    foreach pin [get_pins -of_objects [$start_pin instance]] {
        if {![regexp {/(CLK|clk)$} [get_full_name $pin]]} continue
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        foreach line [split $text \n] {
            if {[regexp {^\s*\((\S+) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $line -> name early late] && $name eq $clock} {
                return [expr {$::delay eq "max" ? $late : $early}]
            }
        }
    }
    error "no arrival of $clock at [get_full_name $start_pin]"
}

proc intersect {first second} {
    lmap item $first { if {$item in $second} { set item } else continue }
}

proc load_count {pin} {
    set count 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} { if {[[$pins next] is_load]} { incr count } }
    $pins finish
    return $count
}

# Figures of a path end, read before any other search, since a search frees
# the path ends of the one before: clock, capture latency, arrival at the
# startpoint, cell and wire delay after it, and each stage as its fanout
# and delay (driver and the wire after it).
proc describe {end} {
    set row [dict create slack [get_property $end slack] start_pin [get_property $end startpoint] \
        end_pin [get_property $end endpoint] clock [get_name [get_property $end startpoint_clock]] \
        capture [expr {[$end target_clk_delay] * 1e12}]]
    set previous ""
    set cells 0.0
    set wires 0.0
    set stages {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set at  [get_property $point arrival]
        set driver [expr {[sta::pin_direction $pin] eq "output" || [$pin is_top_level_port]}]
        if {$driver} { dict lappend row drivers [get_full_name $pin] }
        if {$previous eq ""} {
            dict set row first_at $at
            lappend stages [list [load_count $pin] 0.0]
        } elseif {$driver && ![$pin is_top_level_port]} {
            set cells [expr {$cells + $at - $previous}]
            lappend stages [list [load_count $pin] [expr {$at - $previous}]]
        } else {
            set wires [expr {$wires + $at - $previous}]
            lset stages end 1 [expr {[lindex $stages end 1] + $at - $previous}]
        }
        set previous $at
    }
    dict set row cells $cells
    dict set row wires $wires
    dict set row stages $stages
    return $row
}

# Launch latency, launch delay (clock to output, the SRAM access included)
# and the cause that limits the path
proc classify {row} {
    dict with row {}
    set launch [launch_latency $start_pin $clock]
    set first [expr {$first_at - $launch}]
    lset stages 0 1 [expr {[lindex $stages 0 1] + $first}]
    lassign [lindex [lsort -integer -index 0 -decreasing $stages] 0] fanout fanout_delay
    set data [expr {$first + $cells + $wires}]

    if {$::delay eq "max"} {
        if {[is_sram $start_pin]} {
            set cause "SRAM access"
        } elseif {[is_sram $end_pin]} {
            set cause "SRAM setup"
        } elseif {$wires >= $::wire_share * $data} {
            set cause wire
        } elseif {$fanout >= $::wide_fanout && $fanout_delay >= $::fanout_share * $data} {
            set cause fanout
        } else {
            set cause "logic depth"
        }
    } else {
        if {[$start_pin is_top_level_port]} {
            set cause "port budget"
        } elseif {[is_sram $end_pin] || [is_sram $start_pin]} {
            set cause "SRAM hold"
        } elseif {$capture - $launch >= $::skew_limit} {
            set cause "clock skew"
        } else {
            set cause "short path"
        }
    }
    dict create slack $slack start [get_full_name $start_pin] end [get_full_name $end_pin] launch $launch \
        capture $capture first $first cells $cells wires $wires stages [expr {[llength $stages] - 1}] \
        fanout $fanout cause $cause
}

proc print_path {figures} {
    dict with figures {
        puts [format "  %7.1f  %-13s -> %-15s %5.0f %5.0f %6.1f %6.1f %6.1f %3d %4d  %s" $slack [unit_of $start] \
            [unit_of $end] $launch $capture $first $cells $wires $stages $fanout $cause]
        puts "           $start -> $end"
    }
}

proc by_slack {ends} {
    lmap pair [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] { lindex $pair 1 }
}

proc print_heading {} {
    puts [format "  %7s  %-13s -> %-15s %5s %5s %6s %6s %6s %3s %4s  %s" slack from to launch capt first cells wires stg fan cause]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
set word [expr {$delay eq "max" ? "setup" : "hold"}]
set ends [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [by_slack $ends] 0 [expr {$path_count - 1}]]
if {![llength $ends]} { error "no $word paths found" }

puts "\n$path_count worst $word paths at $corner (ps)"
print_heading
set rows [lmap end $ends { describe $end }]
set worst_endpoint [dict get [lindex $rows 0] end_pin]
foreach row $rows { print_path [classify $row] }
set crossed [lmap row $rows { expr {[llength [intersect [dict get $row drivers] $unannotated_pins]] > 0} }]
puts "paths through an unannotated driver: [tcl::mathop::+ {*}$crossed]"

# ----------------------------------------------------------------------------
# Known risks
# ----------------------------------------------------------------------------
# Cells of the ring and tone RAM wrappers, whose 128-bit buses run along
# the strip
proc wrapper_cells {args} {
    get_cells [concat {*}[lmap name $args { list u_ring_bank*.$name u_tone*.$name }]]
}

# Each risk by name, with the cells its paths start or end at
set risks [list \
    "SRAM write bus into the wrappers"  [list -to [wrapper_cells request_data* macro_*]] \
    "wrapper registers to SRAM"         [list -to [wrapper_cells u_macro]] \
    "SRAM read to wrapper registers"    [list -from [wrapper_cells u_macro]] \
    "SRAM read bus out of the wrappers" [list -from [wrapper_cells read_data*]] \
    "tone window to resampler lanes"    [list -from [get_cells u_resampler.tone_window*] \
                                            -to [get_cells u_resampler.g_lane*]] \
    "ring read to canceller"            [list -from [get_cells {u_ring.* u_ring_bank*.read_data*}] \
                                            -to [get_cells u_canceller.ring_word*]]]

# The worst path of a selection that ends at a data pin. Scan inputs are
# left out, since a stitched neighbour is no path of the risk.
proc worst_data_path {args} {
    set found [find_timing_paths -path_delay $::delay {*}$args -group_path_count 1000 -endpoint_path_count 1]
    set data [lmap end $found {
        if {[regexp {/S[IE]$} [get_full_name [get_property $end endpoint]]]} continue
        set end
    }]
    lindex [by_slack $data] 0
}

puts "\nknown risks, worst $word path at $corner (ps)"
print_heading
set missing {}
dict for {risk selection} $risks {
    set worst [worst_data_path {*}$selection]
    if {$worst eq ""} { lappend missing $risk; continue }
    set row [describe $worst]
    puts "  $risk"
    print_path [classify $row]
}

# Worst of each lane, since the window is broadcast to all of them
set lanes {}
foreach cell [get_cells u_resampler.g_lane*] {
    dict lappend lanes [regsub {\.u_lane\..*} [get_full_name $cell] {}] $cell
}
foreach lane [lsort -dictionary [dict keys $lanes]] {
    set worst [worst_data_path -from [get_cells u_resampler.tone_window*] -to [dict get $lanes $lane]]
    if {$worst eq ""} { lappend missing "tone window to $lane"; continue }
    puts [format "  tone window to %-22s %7.1f" $lane [get_property $worst slack]]
}

# Worst crossing each way between the clocks, which carry 20 ps more
# uncertainty and share only their source
puts "\nclock crossings, worst $word path at $corner (ps)"
print_heading
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    set worst [worst_data_path -from [get_clocks $from] -to [get_clocks $to]]
    if {$worst eq ""} { lappend missing "crossing $from to $to"; continue }
    puts "  $from to $to"
    print_path [classify [describe $worst]]
}

# ----------------------------------------------------------------------------
# Unannotated drivers
# ----------------------------------------------------------------------------
# Drivers whose net the SPEF does not hold, with their cell and loads
puts "\nunannotated drivers at $corner"
puts [format "  %-20s %-20s %-18s %5s" driver cell net loads]
set kinds {}
foreach name $unannotated_pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "no pin $name" }
    if {[$pin is_top_level_port]} {
        set cell port
        set net $name
        set loads [load_count $pin]
    } else {
        set cell [get_property [$pin instance] ref_name]
        set net [expr {[$pin net] eq "NULL" ? "none" : [get_full_name [$pin net]]}]
        set loads [expr {$net eq "none" ? 0 : [load_count $pin]}]
    }
    dict incr kinds "$cell, $loads loads"
    puts [format "  %-20s %-20s %-18s %5d" $name $cell $net $loads]
}
dict for {kind count} $kinds { puts [format "  %4d  %s" $count $kind] }

# ----------------------------------------------------------------------------
# Listed ends
# ----------------------------------------------------------------------------
# An optional file of end pins, one a line, so that two layouts can be
# compared end by end
if {[info exists ::env(ENDPOINTS)]} {
    puts "\nlisted ends, worst $word path at $corner (ps)"
    set handle [open $::env(ENDPOINTS)]
    foreach name [split [string trim [read $handle]] \n] {
        set pins [get_pins -quiet $name]
        if {![llength $pins]} {
            puts [format "  %9s  %s" absent $name]
            continue
        }
        set worst [lindex [find_timing_paths -path_delay $delay -to $pins] 0]
        puts [format "  %9s  %s" [expr {$worst eq "" ? "unclocked" : [format %.1f [get_property $worst slack]]}] $name]
    }
    close $handle
}

puts "\nworst path in full"
report_checks -path_delay $delay -to $worst_endpoint -digits 1 -fields {slew cap fanout}
with_output_to_variable text [list report_worst_slack -$delay -digits 1]
puts [string trim $text]

if {[llength $missing]} { error "no paths for [join $missing {, }]" }

} message]} {
    puts "FAIL: cannot run: $message"
    exit 1
}
puts "DONE"
