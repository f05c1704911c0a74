# ============================================================================
# settings.tcl
# Layout settings of charoite_cic by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
set design        charoite_cic
set place_dir     [expr {[info exists ::env(PLACE_DIR)] ? $::env(PLACE_DIR) : "build/place"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/charoite_cic.v"}]
set platform      $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform/lib/NLDM
set threads       [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeram7_64x256.lef]

# SS at 0.63 V and 100 C; the SRAMs have a typical view only
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    lappend liberty_files \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib

set modes [list \
    func       [expr {[info exists ::env(FUNC_SDC)]  ? $::env(FUNC_SDC)  : "constraints/func.sdc"}] \
    scan_shift [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/scan_shift.sdc"}]]

set sram_masters {fakeram_256x128 fakeram7_64x256}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFL* DHL* DLL* DFFASRHQN*}
set slvt_cells     *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline frozen with the RTL, in um. A new synthesis moves none of it.
set floorplan_die         {0.000 0.000 327.888 111.240}
set floorplan_core        {1.080 1.080 326.808 110.160}
set floorplan_rows        404
set floorplan_site        asap7sc7p5t
set floorplan_row_height  0.270
set floorplan_site_width  0.054

# Zone edges west to east, in um
set floorplan_zones {
    control      1.080   21.815
    delay       21.815   57.065
    estimator   57.065  100.608
    tone0      100.608  119.328
    resampler  119.328  187.754
    tone1      187.754  206.474
    stream     206.474  224.928
    ring_a     224.928  276.368
    ring_b     276.368  326.808
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Instance pattern, zone, offset in the zone and orientation. MY turns the
# kit's west-facing pins to the east. The last bank is flush with the core's
# east edge.
set macro_halo 1.0
set macro_sites {
    u_delay_profile  delay   1.00   MY
    u_tone_ant0      tone0   1.00   MY
    u_tone_ant1      tone1   1.00   R0
    u_ring_bank0     ring_a  1.00   MY
    u_ring_bank1     ring_a  33.72  R0
    u_ring_bank2     ring_b  1.00   MY
    u_ring_bank3     ring_b  east   R0
}

set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_west  M4
set pin_layer_south M5
set pin_layer_north M5
# Ports are 24 nm wide, the least width of the M4 and M5 width tables. The
# router's check found 48 nm ports in breach of them.
set pin_stretch_west  {2.000 109.240}
set pin_stretch_south {206.474 224.928}
set pin_stretch_north {206.474 224.928}
set pin_core_clk_x    163.932
set pin_size        {0.024 0.600}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Pitches from a drop estimate at SS with inputs toggling 0.1 a cycle.
# Layer   width    spacing  pitch    offset
set grid_rails    {M1 0.018  M2 0.018}
set grid_m5       {0.216   0.072   2.700   0.300}
set grid_m6       {0.288   0.096   5.400   0.513}
set grid_m7       {0.544   0.320   7.200   2.000}
set grid_m8       {1.600   1.600   7.200   2.000}
set grid_m9       {1.600   1.600   7.200   2.000}

set grid_cut_pitch_m6_m7 {0.34 0.08}
set grid_cut_pitch_m8_m9 0.114

# The kit gives M8 and M9 no resistance; these are the extraction rules'.
set grid_m8_resistance 8.4e-3
set grid_m9_resistance 8.9e-3
set grid_activity      0.1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_core_chains  15
set scan_axi_chain    15
set scan_end_cell     BUFx2_ASAP7_75t_L
set scan_end_inverter INVx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Bit-slice placement
# ----------------------------------------------------------------------------
set bitslice_profile_columns 6
set bitslice_lane_gap        1.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Zones whose units are held there, as zone and instance prefixes
set place_regions [expr {[info exists ::env(PLACE_REGIONS)] ? $::env(PLACE_REGIONS) : {}}]

set place_density          0.66
set place_seed             1
set place_layer_adjustment 0.25
set routing_layers         M2-M7
set clock_layers           M4-M7

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set repair_setup_margin    0
set repair_max_utilization 85
set repair_power_price     5

# Instance prefixes by which the reports part the design
set report_units {
    u_estimator u_resampler u_crs_gen u_regs u_sequencer u_stream_in u_ring. u_canceller u_stream_out
    u_ring_bank u_tone_ant u_delay_profile
}

# ----------------------------------------------------------------------------
# Fast corner
# ----------------------------------------------------------------------------
# FF at 0.77 V and 0 C, for hold. The SRAMs keep their typical view.
set liberty_files_ff {}
foreach vt {LVT RVT SLVT} {
    lappend liberty_files_ff \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend liberty_files_ff $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Times in ps. The SRAM lead is judged at FF, where it is smallest. The
# first tap is chosen at SS, with an estimate of its two buffers.
set clock_buffer         BUFx12_ASAP7_75t_L
set clock_root_buffer    BUFx12_ASAP7_75t_L
set clock_delay_buffer   BUFx4f_ASAP7_75t_L
set clock_wire_layer     M5
set clock_max_skew       30
set clock_sram_lead_ff   36
set clock_sram_lead_ss   55
set clock_sram_spread    30
set clock_sram_tap_delay 80
set clock_balance_step   10

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
set repair_hold_margin         10
set repair_hold_buffer_percent 30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_layer_adjustments {M2 0.35 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
set route_time_limit        3600
set route_rc_rules          $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Margins in ps on extracted wires. Sign-off read hold at FF 1.4 ps below
# the flow on route-2, so the hold margin keeps 5 ps in hand.
set eco_setup_margin 0
set eco_hold_margin  5

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Each row takes the fill of its own threshold implant.
set filler_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]

# ----------------------------------------------------------------------------
# Clock check
# ----------------------------------------------------------------------------
# Limits of scripts/check_clocks.tcl in ps, as the specification derives them
set check_clock_skew_ss      40.0
set check_clock_insertion_ss 350.0
set check_clock_sram_lead_ff 30.0

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------
# A speed grade of the macro reads its own settings over these.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
