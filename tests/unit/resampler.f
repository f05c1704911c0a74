rtl/cic_clock_gate.v
tests/unit/icg_cell.v
rtl/cic_sram_256x128.v
tb/macros/fakeram_256x128.v
rtl/cic_twiddle_rom.v
rtl/cic_resample_lane.v
rtl/cic_resampler.v
tests/unit/resampler_tb.sv
