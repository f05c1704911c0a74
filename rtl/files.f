rtl/cic_clock_gate.v
rtl/cic_sram_256x128.v
rtl/cic_sram_64x256.v
rtl/cic_twiddle_rom.v
rtl/cic_crs_gen.v
rtl/cic_mac_lane.v
rtl/cic_estimator.v
rtl/cic_resample_lane.v
rtl/cic_resampler.v
rtl/cic_regs.v
rtl/cic_sequencer.v
rtl/cic_stream_in.v
rtl/cic_ring.v
rtl/cic_canceller.v
rtl/cic_stream_out.v
rtl/charoite_cic.v
