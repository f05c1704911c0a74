# ============================================================================
# settings.tcl
# Layout settings of the memory derivative, release 1.6, by stage
# ============================================================================
# Read over flow/settings.tcl. The compact base's settings (outline, pins,
# spare cells, SRAM clock gates, density) are read first, then only what
# the four SRAMs change. The stage keys hash this file alone; the compact
# base's file is released and frozen with release 1.5.
source compact/settings.tcl

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The ring on two 256x256 and the tone responses on one, in place of six
# 256x128; the delay profile keeps its 64x256.
set sram_masters {fakeram7_256x256 fakeram7_64x256}
set lef_files [lmap file $lef_files {
    string map {fakeram_256x128.lef fakeram7_256x256.lef} $file
}]
set liberty_files [lmap file $liberty_files {
    string map {fakeram_256x128.lib fakeram7_256x256.lib} $file
}]
set liberty_files_ff [lmap file $liberty_files_ff {
    string map {fakeram_256x128.lib fakeram7_256x256.lib} $file
}]

# ----------------------------------------------------------------------------
# Floorplan candidates
# ----------------------------------------------------------------------------
# Zone widths west to east, in um, over the core's 299.160 um. A 256x256
# zone is the macro's 33.25 um and two 1 um keep-outs. The candidates
# differ in where the SRAMs stand and which way their pin faces look; the
# specification's section on the memory derivative gives each one's
# reasons. A trial names one by M256_PLAN; the release build takes the
# chosen one.
#   a: tone RAM west of the resampler, pins east; ring banks east of the
#      stream bay facing each other across a shared 24.38 um channel
#   b: as a, but both ring banks face west: bank 0's pins open on a wider
#      stream bay, bank 1's on a 12.19 um channel behind bank 0
#   c: as a, but the tone RAM stands east of the resampler with its pins
#      west, between the resampler and the stream bay
set m256_plans {
    a {control 10.00 delay 35.25 estimator 40.00 tone 35.25 resampler 67.78 stream 16.00
       ring_a 94.88}
    b {control 10.00 delay 35.25 estimator 40.00 tone 35.25 resampler 67.78 stream 28.19
       ring_a 35.25 ring_b 47.44}
    c {control 10.00 delay 35.25 estimator 40.00 resampler 67.78 tone 35.25 stream 16.00
       ring_a 94.88}
}
set m256_plan_sites {
    a {u_delay_profile delay 1.00 MY u_tone tone 1.00 MY
       u_ring_bank0 ring_a 1.00 MY u_ring_bank1 ring_a east R0}
    b {u_delay_profile delay 1.00 MY u_tone tone 1.00 MY
       u_ring_bank0 ring_a 1.00 R0 u_ring_bank1 ring_b east R0}
    c {u_delay_profile delay 1.00 MY u_tone tone 1.00 R0
       u_ring_bank0 ring_a 1.00 MY u_ring_bank1 ring_a east R0}
}
set m256_plan_chosen a
set m256_plan [expr {[info exists ::env(M256_PLAN)] && $::env(M256_PLAN) ne "" ?
    $::env(M256_PLAN) : $m256_plan_chosen}]
if {![dict exists $m256_plans $m256_plan]} { error "no memory derivative floorplan $m256_plan" }

set floorplan_zones {}
set edge [lindex $floorplan_core 0]
foreach {name width} [dict get $m256_plans $m256_plan] {
    lappend floorplan_zones $name [format %.3f $edge] [format %.3f [expr {$edge + $width}]]
    set edge [expr {$edge + $width}]
}
if {abs($edge - [lindex $floorplan_core 2]) > 0.0005} {
    error "zones of plan $m256_plan end at $edge, not at the core's east edge"
}

# Each macro's top edge is flush with the core's north edge; the east
# bank's keep-out lies inside its zone.
set macro_sites [dict get $m256_plan_sites $m256_plan]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Release 1.5's positions: the streams over its stream bay, whatever the
# zones below them now are.
set pin_stretch_south {189.360 205.360}
set pin_stretch_north $pin_stretch_south

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The wrappers' prefixes come before the ring's own, so that the ring
# banks' cells are never counted under the ring control.
set report_units {
    u_estimator u_resampler u_crs_gen u_regs u_sequencer u_stream_in u_ring_bank u_tone. u_delay_profile
    u_ring. u_canceller u_stream_out
}
