# ============================================================================
# power_grid.tcl
# Power grid from M1 rails to the M9 block pins
# ============================================================================

source flow/common.tcl
open_stage 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
foreach {layer width} $grid_rails {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch [expr {2 * $floorplan_row_height}] \
        -offset 0 -followpins
}
foreach layer {M5 M6 M7 M8 M9} {
    lassign [set grid_[string tolower $layer]] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS check of wide vias.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid_cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The core's M5 straps cross every macro and take its M4 supply stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 4_grid
