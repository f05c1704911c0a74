# Charoite-CIC east-west derivative sign-off limits, from the specification
# Release 1.6's design at 1.0 GHz in a slot of 2:1 with its long edges
# east-west, the stream entering on the west edge and leaving on the east.
# Every bar of the memory derivative holds, power included.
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

# SRAM power for the IR analysis: the 256x256 holds two 256x128 words in
# each row, so it is stated at twice the 256x128's 1.5 mW
[power.macro_mw]
fakeram7_256x256 = 3.0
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

# All four SRAMs at full size: 3 x 33.25 x 84.0 + 33.25 x 46.8 um2
# (ring 2 x 256x256, tone responses 1 x 256x256, delay profiles 1 x 64x256)
[[goal]]
figure = "macro_area_um2"
min = 9935

# A CRS-bearing symbol pair cancelled and drained within 32,000 cycles of its last input bin
[[goal]]
figure = "bench_pair_drain_cycles"
max = 32000

# The east-west slot: at most 31,000 um2, the compact base's budget, at 2:1
# (the aspect and the pin edges are held by the project's floorplan check)
[[goal]]
figure = "die_area_um2"
max = 31000

# Power on the workload at TT, the low-power base's bar: release 1.1 drew
# 42.0 mW, and the longer wires of the new slot must not give the
# recovered power back.
[[goal]]
figure = "power_mw"
max = 28.0
