rtl/cic_clock_gate.v
tests/unit/icg_cell.v
rtl/cic_sram_64x256.v
tb/macros/fakeram7_64x256.v
rtl/cic_twiddle_rom.v
rtl/cic_mac_lane.v
rtl/cic_crs_gen.v
rtl/cic_estimator.v
tests/unit/estimator_tb.sv
