# ============================================================================
# settings.tcl
# Layout settings of the compact base, release 1.5, by stage
# ============================================================================
# Read over flow/settings.tcl. The low-power base's settings (spare cells,
# SRAM clock gates) are read first, then only what the smaller slot changes.
# The stage keys hash this file alone; the base's file is released and
# frozen with release 1.3.
source lp_base/settings.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# 3:1 exactly: 364 rows of 0.270 um (4 mod 8, so the core's north edge and
# the SRAM pins flush with it lie on the 48 nm M4 grid) and 1.080 um
# margins give a die 100.440 um high; three times that, 301.320 um, is
# 5,580 sites. Die area 30,264.6 um2 against the slot's 31,000.
set floorplan_die  {0.000 0.000 301.320 100.440}
set floorplan_core {1.080 1.080 300.240 99.360}
set floorplan_rows 364

# ----------------------------------------------------------------------------
# Floorplan candidates
# ----------------------------------------------------------------------------
# Zone widths west to east, in um; the core is 299.160 um wide. The SRAM
# zones keep their macros and keep-outs (delay 35.25, tone 18.72, a ring
# pair 37.44 and its channel). Each candidate is one well-founded answer to
# where release 1.3's empty area was, as the specification's section on the
# compact base derives it. A trial names one by COMPACT_PLAN; the release
# build takes the chosen one.
set compact_plans {
    a {control 10.00 delay 35.25 estimator 40.00 tone0 18.72 resampler 65.59 tone1 18.72
       stream 16.00 ring_a 47.44 ring_b 47.44}
    b {control 8.00 delay 35.25 estimator 42.00 tone0 18.72 resampler 71.59 tone1 18.72
       stream 14.00 ring_a 45.44 ring_b 45.44}
    c {control 8.00 delay 35.25 estimator 42.00 tone0 18.72 resampler 67.59 tone1 18.72
       stream 14.00 ring_a 47.44 ring_b 47.44}
}
set compact_plan_chosen a
set compact_plan [expr {[info exists ::env(COMPACT_PLAN)] && $::env(COMPACT_PLAN) ne "" ?
    $::env(COMPACT_PLAN) : $compact_plan_chosen}]
if {![dict exists $compact_plans $compact_plan]} { error "no compact floorplan $compact_plan" }

set floorplan_zones {}
set edge [lindex $floorplan_core 0]
foreach {name width} [dict get $compact_plans $compact_plan] {
    lappend floorplan_zones $name [format %.3f $edge] [format %.3f [expr {$edge + $width}]]
    set edge [expr {$edge + $width}]
}
if {abs($edge - [lindex $floorplan_core 2]) > 0.0005} {
    error "zones of plan $compact_plan end at $edge, not at the core's east edge"
}

# Macros as in release 1.0. The second bank of ring pair A stands at the
# east end of its zone with its keep-out inside it, so that the channel
# between the banks is the zone's width less both banks.
set macro_sites [list \
    u_delay_profile  delay   1.00   MY \
    u_tone_ant0      tone0   1.00   MY \
    u_tone_ant1      tone1   1.00   R0 \
    u_ring_bank0     ring_a  1.00   MY \
    u_ring_bank1     ring_a  [format %.2f [expr {[dict get $compact_plans $compact_plan ring_a] - 17.72}]] R0 \
    u_ring_bank2     ring_b  1.00   MY \
    u_ring_bank3     ring_b  east   R0]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Release 1.4's order on each edge. The west pins keep 2 um from each
# corner, the streams span the stream bay and core_clk enters at the middle
# of the south edge, on the 48 nm grid.
set pin_stretch_west  {2.000 98.440}
set pin_stretch_south [lrange $floorplan_zones [expr {[lsearch $floorplan_zones stream] + 1}] \
    [expr {[lsearch $floorplan_zones stream] + 2}]]
set pin_stretch_north $pin_stretch_south
set pin_core_clk_x    150.636

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The free rows hold the cells at about 61 % against release 1.3's 46 %, so
# the placer's target density rises with them.
set place_density 0.70

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair upsized a scan chain's end inverter into a clock inverter, which
# the chain check does not walk through. Clock cells stay on the trees.
lappend dont_use_cells CKINVDC* CKBUF*
