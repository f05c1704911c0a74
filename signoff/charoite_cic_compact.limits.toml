# Charoite-CIC compact base sign-off limits, from the specification
# Release 1.4's function at 1.0 GHz in a smaller slot of the same 3:1 shape
# and edges. Every bar of the low-power base holds, power included.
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

# SRAM power for the IR analysis
[power.macro_mw]
fakeram_256x128 = 1.5
fakeram7_64x256 = 1.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "strobe_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# The AXI reset is timed on axi_clk like the slave's inputs
[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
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

# The receive column's next revision leaves a slot 15 % smaller than the
# 1.0 outline of 36,475 um2 (327.888 x 111.240 um), at the same 3:1 aspect
# ratio: at most about 304.9 x 101.7 um
[[goal]]
figure = "die_area_um2"
max = 31000

# Power on the workload at TT, the low-power base's bar: release 1.1 drew
# 42.0 mW, and a smaller die must not give the recovered power back.
[[goal]]
figure = "power_mw"
max = 28.0
