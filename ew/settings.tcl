# ============================================================================
# settings.tcl
# Layout settings of the east-west derivative, release 1.7, by stage
# ============================================================================
# Read over flow/settings.tcl. The memory derivative's settings (four SRAMs,
# spare cells, SRAM clock gates, density, report units) are read first, then
# what the east-west slot changes: outline, zones, macro places and pins.
# The stage keys hash this file and the released settings it reads.
source m256/settings.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# 2:1 exactly: 452 rows of 0.270 um (4 mod 8, as the floorplan stage asks)
# and 1.080 um margins give a die 124.200 um high; twice that, 248.400 um,
# leaves a core of 4,560 sites. Die area 30,851.3 um2 against the slot's
# 31,000.
set floorplan_die  {0.000 0.000 248.400 124.200}
set floorplan_core {1.080 1.080 247.320 123.120}
set floorplan_rows 452

# ----------------------------------------------------------------------------
# Floorplan candidates
# ----------------------------------------------------------------------------
# Zone widths west to east, in um, over the core's 246.240 um. A 256x256 or
# 64x256 zone is the macro's 33.25 um and two 1 um keep-outs. The ring zone
# holds both banks facing each other across a 24.38 um channel, and the
# estimator's 40 um hold its four MAC lanes beside the delay profile's
# register blocks, as in release 1.6. Every SRAM stands in the south band,
# so the rows over the macros form one band of logic under the north pins.
# The delay profile's pins face east, since the bit-slice stage builds the
# estimator's lanes east of its register blocks. A trial names a candidate
# by EW_PLAN; the release build takes the chosen one. The specification's
# section on the east-west derivative gives each one's reasons.
#   a: flow order: delay profile, tone RAM (pins east), resampler, then the
#      ring pair beside the output stage
#   b: the ring pair beside the input stage, then delay profile, estimator,
#      tone RAM (pins east) and resampler beside the output stage
#   c: the ring pair between the estimator and the resampler, the tone RAM
#      beside the output stage with its pins west
set ew_plans {
    a {input 10.00 delay 35.25 estimator 40.00 tone 35.25 resampler 20.00 ring_a 94.88 output 10.86}
    b {input 10.00 ring_a 94.88 delay 35.25 estimator 40.00 tone 35.25 resampler 20.00 output 10.86}
    c {input 10.00 delay 35.25 estimator 40.00 ring_a 94.88 resampler 20.00 tone 35.25 output 10.86}
}
set ew_plan_sites {
    a {u_delay_profile delay 1.00 MY u_tone tone 1.00 MY
       u_ring_bank0 ring_a 1.00 MY u_ring_bank1 ring_a 60.63 R0}
    b {u_delay_profile delay 1.00 MY u_tone tone 1.00 MY
       u_ring_bank0 ring_a 1.00 MY u_ring_bank1 ring_a 60.63 R0}
    c {u_delay_profile delay 1.00 MY u_tone tone 1.00 R0
       u_ring_bank0 ring_a 1.00 MY u_ring_bank1 ring_a 60.00 R0}
}
set ew_plan_chosen a
set ew_plan [expr {[info exists ::env(EW_PLAN)] && $::env(EW_PLAN) ne "" ? $::env(EW_PLAN) : $ew_plan_chosen}]
if {![dict exists $ew_plans $ew_plan]} { error "no east-west floorplan $ew_plan" }

set floorplan_zones {}
set edge [lindex $floorplan_core 0]
foreach {name width} [dict get $ew_plans $ew_plan] {
    lappend floorplan_zones $name [format %.3f $edge] [format %.3f [expr {$edge + $width}]]
    set edge [expr {$edge + $width}]
}
if {abs($edge - [lindex $floorplan_core 2]) > 0.0005} {
    error "zones of plan $ew_plan end at $edge, not at the core's east edge"
}
# In c, ring bank 1 stands 0.63 um west of its place in a, so that the
# spare group whose grid point falls inside it finds free rows within the
# spare check's 20 um on the bank's east side.
set macro_sites [dict get $ew_plan_sites $ew_plan]

# Each SRAM's bottom edge stands four rows above the core's south edge, at
# y = 2.160 um, the lowest row boundary on the 48 nm M4 grid, so that its
# pins land on tracks; its keep-out leaves the four rows below it empty.
set ew_macro_y 2.160

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The input stream on the west edge and the output stream on the east edge,
# on M4, each over the edge less 2 um at each corner. On the north edge, on
# M5: the AXI4-Lite slave, the strobes, the AXI reset and clock west of the
# middle, core_clk at the middle, then the core reset and scan east of it.
set pin_layer_east     M4
set pin_stretch_west   {2.000 122.200}
set pin_stretch_east   {2.000 122.200}
set pin_stretch_north_axi  {2.000 122.000}
set pin_stretch_north_scan {126.400 246.400}
set pin_core_clk_x     124.188
