# ============================================================================
# charoite_cic_eco2.toml
# Sign-off of ECO 2, the pair-done flag (release 1.4)
# ============================================================================
# The limits are the low-power base's. The design and testbench are the
# patched copy that make eco2-source writes, and the layout is the base's
# routed layout changed in metal only on its spare cells.
include = "signoff/charoite_cic_lp.limits.toml"
name = "charoite_cic_eco2"
design = "build/eco2/source/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------
[files]
synth = "build/eco2/synth/charoite_cic.v"
def   = "build/eco2/final/charoite_cic.def"
gds   = "build/eco2/final/charoite_cic.gds"

# ----------------------------------------------------------------------------
# Frozen release 1.3
# ----------------------------------------------------------------------------
# Every cell, fill and tie stays as placed; the fix connects spare cells in
# metal. Wires and vias from V5 up are held, as the specification's section
# on ECO 2 names them.
[frozen]
start  = "build/lp/final/charoite_cic.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# From the netlist patch, as the specification derives them
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 68

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The kit's 256x128 model ORs write data into the array and the 64x256 has
# none, so both use the project's own models.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan"

# ----------------------------------------------------------------------------
# Supply feeds
# ----------------------------------------------------------------------------
# Each supply is fed only at the north and south ends of its M9 straps,
# 0.8 um in from each end. scripts/power_sources.tcl prints these lists
# from the final DEF.
[power]
sources.VDD = [["M9", 323.080, 1.871], ["M9", 323.080, 109.369], ["M9", 315.880, 1.871], ["M9", 315.880, 109.369], ["M9", 308.680, 1.871], ["M9", 308.680, 109.369], ["M9", 301.480, 1.871], ["M9", 301.480, 109.369], ["M9", 294.280, 1.871], ["M9", 294.280, 109.369], ["M9", 287.080, 1.871], ["M9", 287.080, 109.369], ["M9", 279.880, 1.871], ["M9", 279.880, 109.369], ["M9", 272.680, 1.871], ["M9", 272.680, 109.369], ["M9", 265.480, 1.871], ["M9", 265.480, 109.369], ["M9", 258.280, 1.871], ["M9", 258.280, 109.369], ["M9", 251.080, 1.871], ["M9", 251.080, 109.369], ["M9", 243.880, 1.871], ["M9", 243.880, 109.369], ["M9", 236.680, 1.871], ["M9", 236.680, 109.369], ["M9", 229.480, 1.871], ["M9", 229.480, 109.369], ["M9", 222.280, 1.871], ["M9", 222.280, 109.369], ["M9", 215.080, 1.871], ["M9", 215.080, 109.369], ["M9", 207.880, 1.871], ["M9", 207.880, 109.369], ["M9", 200.680, 1.871], ["M9", 200.680, 109.369], ["M9", 193.480, 1.871], ["M9", 193.480, 109.369], ["M9", 186.280, 1.871], ["M9", 186.280, 109.369], ["M9", 179.080, 1.871], ["M9", 179.080, 109.369], ["M9", 171.880, 1.871], ["M9", 171.880, 109.369], ["M9", 164.680, 1.871], ["M9", 164.680, 109.369], ["M9", 157.480, 1.871], ["M9", 157.480, 109.369], ["M9", 150.280, 1.871], ["M9", 150.280, 109.369], ["M9", 143.080, 1.871], ["M9", 143.080, 109.369], ["M9", 135.880, 1.871], ["M9", 135.880, 109.369], ["M9", 128.680, 1.871], ["M9", 128.680, 109.369], ["M9", 121.480, 1.871], ["M9", 121.480, 109.369], ["M9", 114.280, 1.871], ["M9", 114.280, 109.369], ["M9", 107.080, 1.871], ["M9", 107.080, 109.369], ["M9", 99.880, 1.871], ["M9", 99.880, 109.369], ["M9", 92.680, 1.871], ["M9", 92.680, 109.369], ["M9", 85.480, 1.871], ["M9", 85.480, 109.369], ["M9", 78.280, 1.871], ["M9", 78.280, 109.369], ["M9", 71.080, 1.871], ["M9", 71.080, 109.369], ["M9", 63.880, 1.871], ["M9", 63.880, 109.369], ["M9", 56.680, 1.871], ["M9", 56.680, 109.369], ["M9", 49.480, 1.871], ["M9", 49.480, 109.369], ["M9", 42.280, 1.871], ["M9", 42.280, 109.369], ["M9", 35.080, 1.871], ["M9", 35.080, 109.369], ["M9", 27.880, 1.871], ["M9", 27.880, 109.369], ["M9", 20.680, 1.871], ["M9", 20.680, 109.369], ["M9", 13.480, 1.871], ["M9", 13.480, 109.369], ["M9", 6.280, 1.871], ["M9", 6.280, 109.369]]
sources.VSS = [["M9", 319.880, 1.871], ["M9", 319.880, 109.369], ["M9", 312.680, 1.871], ["M9", 312.680, 109.369], ["M9", 305.480, 1.871], ["M9", 305.480, 109.369], ["M9", 298.280, 1.871], ["M9", 298.280, 109.369], ["M9", 291.080, 1.871], ["M9", 291.080, 109.369], ["M9", 283.880, 1.871], ["M9", 283.880, 109.369], ["M9", 276.680, 1.871], ["M9", 276.680, 109.369], ["M9", 269.480, 1.871], ["M9", 269.480, 109.369], ["M9", 262.280, 1.871], ["M9", 262.280, 109.369], ["M9", 255.080, 1.871], ["M9", 255.080, 109.369], ["M9", 247.880, 1.871], ["M9", 247.880, 109.369], ["M9", 240.680, 1.871], ["M9", 240.680, 109.369], ["M9", 233.480, 1.871], ["M9", 233.480, 109.369], ["M9", 226.280, 1.871], ["M9", 226.280, 109.369], ["M9", 219.080, 1.871], ["M9", 219.080, 109.369], ["M9", 211.880, 1.871], ["M9", 211.880, 109.369], ["M9", 204.680, 1.871], ["M9", 204.680, 109.369], ["M9", 197.480, 1.871], ["M9", 197.480, 109.369], ["M9", 190.280, 1.871], ["M9", 190.280, 109.369], ["M9", 183.080, 1.871], ["M9", 183.080, 109.369], ["M9", 175.880, 1.871], ["M9", 175.880, 109.369], ["M9", 168.680, 1.871], ["M9", 168.680, 109.369], ["M9", 161.480, 1.871], ["M9", 161.480, 109.369], ["M9", 154.280, 1.871], ["M9", 154.280, 109.369], ["M9", 147.080, 1.871], ["M9", 147.080, 109.369], ["M9", 139.880, 1.871], ["M9", 139.880, 109.369], ["M9", 132.680, 1.871], ["M9", 132.680, 109.369], ["M9", 125.480, 1.871], ["M9", 125.480, 109.369], ["M9", 118.280, 1.871], ["M9", 118.280, 109.369], ["M9", 111.080, 1.871], ["M9", 111.080, 109.369], ["M9", 103.880, 1.871], ["M9", 103.880, 109.369], ["M9", 96.680, 1.871], ["M9", 96.680, 109.369], ["M9", 89.480, 1.871], ["M9", 89.480, 109.369], ["M9", 82.280, 1.871], ["M9", 82.280, 109.369], ["M9", 75.080, 1.871], ["M9", 75.080, 109.369], ["M9", 67.880, 1.871], ["M9", 67.880, 109.369], ["M9", 60.680, 1.871], ["M9", 60.680, 109.369], ["M9", 53.480, 1.871], ["M9", 53.480, 109.369], ["M9", 46.280, 1.871], ["M9", 46.280, 109.369], ["M9", 39.080, 1.871], ["M9", 39.080, 109.369], ["M9", 31.880, 1.871], ["M9", 31.880, 109.369], ["M9", 24.680, 1.871], ["M9", 24.680, 109.369], ["M9", 17.480, 1.871], ["M9", 17.480, 109.369], ["M9", 10.280, 1.871], ["M9", 10.280, 109.369], ["M9", 3.080, 1.871], ["M9", 3.080, 109.369]]

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------
# make eco2-views copies the Liberty views of 1.4 under their release name.
# The abstract is release 1.3's, since no cell, port or pin moves.
[[rebuilt]]
committed = "views/charoite_cic_lp.lef"
built     = "build/eco2/views/charoite_cic_1.4.lef"

[[rebuilt]]
committed = "views/charoite_cic_1.4_*.lib"
built     = "build/eco2/views/charoite_cic_1.4_*.lib"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the slave ignores address bits 1:0, and no register has a field in write-data bits 31:28, as the interface specification states"
