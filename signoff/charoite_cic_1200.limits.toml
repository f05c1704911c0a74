# Charoite-CIC 1,200 MHz grade sign-off limits, from the specification
# The same macro, function and slot as the 1,000 MHz releases, closed at a
# core_clk of 1.2 GHz. Port budgets keep their share of the period, since
# the FFT, the demodulator and the AXI fabric run from the same faster clock.
kind = "block"
kit = "asap7"

# Planned size 52,000 cells; the ceiling is twice that
cells = 104000

# core_clk and axi_clk come from one source, rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[limits]
ir_drop_pct = 2

# Signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR analysis: the 1.0 GHz figures scaled with the clock
[power.macro_mw]
fakeram_256x128 = 1.8
fakeram7_64x256 = 1.2

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, as shares of the delay's clock period:
# 400 ps in and 450 ps out of 1.0 ns at the stream, 1.0 of 2.0 ns on AXI
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "strobe_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# The AXI reset is timed on axi_clk like the slave's inputs
[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# All seven SRAMs at full size: 6 x 16.72 x 84.0 + 33.25 x 46.8 um2
[[goal]]
figure = "macro_area_um2"
min = 9982

# A CRS-bearing symbol pair cancelled and drained within 32,000 cycles of its last input bin
[[goal]]
figure = "bench_pair_drain_cycles"
max = 32000

# The slot of the 1,000 MHz releases: 327.888 x 111.240 um
[[goal]]
figure = "die_area_um2"
max = 36475
