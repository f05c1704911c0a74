# ============================================================================
# path_classes.tcl
# Worst path of each long-distance class of the east-west slot
# ============================================================================
# Run from the repository root. DEF and SPEF name the layout and its
# parasitics at CORNER (SS for setup, FF for hold), as sign-off extracts
# them; each corner runs in a session of its own.

source flow/settings.tcl
set def_file  $::env(DEF)
set spef_file $::env(SPEF)
set corner    $::env(CORNER)
set delay     [dict get {SS max FF min} $corner]
set libraries [dict get [list SS $liberty_files FF $liberty_files_ff] $corner]

if {[catch {

foreach lef $lef_files { read_lef $lef }
foreach lib $libraries { read_liberty $lib }
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc [dict get $modes func]
set_propagated_clock [all_clocks]
read_spef $spef_file
set_cmd_units -time ps

# Classes by name, with the cells or ports their paths start or end at
set classes [list \
    "west inputs to the input stage"  [list -from [get_ports {in_valid in_data* in_symbol* in_bin*}]] \
    "in_ready, west edge"             [list -to [get_ports in_ready]] \
    "east outputs"                    [list -to [get_ports {out_valid out_data* out_symbol* out_bin*}]] \
    "out_ready, east edge"            [list -from [get_ports out_ready]] \
    "AXI inputs"                      [list -from [get_ports -filter "direction == input" {s_axi_* strobe_*}]] \
    "AXI outputs"                     [list -to [get_ports -filter "direction == output" s_axi_*]] \
    "input stage to the ring"         [list -from [get_cells u_stream_in.*] -to [get_cells {u_ring.* u_ring_bank*}]] \
    "input stage to the estimator"    [list -from [get_cells u_stream_in.*] -to [get_cells u_estimator.*]] \
    "ring to the output stage"        [list -from [get_cells {u_ring.* u_ring_bank*}] -to [get_cells u_stream_out.*]] \
    "output stage to the registers"   [list -from [get_cells u_stream_out.*] -to [get_cells u_regs.*]] \
    "sequencer to the output stage"   [list -from [get_cells u_sequencer.*] -to [get_cells u_stream_out.*]] \
    "registers to the resampler"      [list -from [get_cells u_regs.*] -to [get_cells u_resampler.*]] \
    "CRS generator to the estimator"  [list -from [get_cells u_crs_gen.*] -to [get_cells u_estimator.*]] \
    "estimator to the tone RAM"       [list -from [get_cells u_estimator.*] -to [get_cells u_tone.*]] \
    "tone RAM to the resampler"       [list -from [get_cells u_tone.*] -to [get_cells u_resampler.*]] \
    "resampler to the canceller"      [list -from [get_cells u_resampler.*] -to [get_cells u_canceller.*]] \
    "canceller to the ring"           [list -from [get_cells u_canceller.*] -to [get_cells {u_ring.* u_ring_bank*}]]]

# Scan inputs are left out, since a stitched neighbour is no path of the class.
puts [format "%-34s %9s  %s" class "$corner ps" "worst end"]
set missing {}
foreach {name selection} $classes {
    set found [find_timing_paths -path_delay $delay {*}$selection -group_path_count 2000 -endpoint_path_count 1]
    set worst ""
    foreach end $found {
        if {[regexp {/S[IE]$} [get_full_name [get_property $end endpoint]]]} continue
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    if {$worst eq ""} { lappend missing $name; continue }
    puts [format "%-34s %9.1f  %s" $name [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
}
if {[llength $missing]} { error "no paths for [join $missing {, }]" }

} message]} {
    puts "FAIL: cannot run: $message"
    exit 1
}
puts "DONE"
