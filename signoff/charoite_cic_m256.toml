# ============================================================================
# charoite_cic_m256.toml
# Sign-off of the memory derivative (release 1.6)
# ============================================================================
# Release 1.5's function on four SRAMs, laid out in release 1.5's outline
# and pins at 1.0 GHz.
include = "signoff/charoite_cic_m256.limits.toml"
name = "charoite_cic_m256"
design = "build/m256/source/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------
[files]
synth = "build/m256/synth/charoite_cic.v"
def   = "build/m256/final/charoite_cic.def"
gds   = "build/m256/final/charoite_cic.gds"

# ----------------------------------------------------------------------------
# Abstract of release 1.5
# ----------------------------------------------------------------------------
# The ports, their shapes and order along each edge, and the die and core
# are held to release 1.5's final layout, so that the derivative drops into
# its slot.
[frozen]
start  = "build/compact/final/charoite_cic.def"
keep   = ["ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# make m256-constraints writes both from the 1.0 constraints with the
# derivative's SRAM masters.
[[mode]]
name = "func"
sdc  = ["build/m256/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["build/m256/constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The kit's 256x256 model ORs write data into the array, so both use the
# project's own models.
[[macro]]
name  = "fakeram7_256x256"
model = ["m256/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# Release 1.5's 256x128 stands in the frozen check's start alone, whose DEF
# can't be read without its view.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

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
sources.VDD = [["M9", 294.280, 1.871], ["M9", 294.280, 98.569], ["M9", 287.080, 1.871], ["M9", 287.080, 98.569], ["M9", 279.880, 1.871], ["M9", 279.880, 98.569], ["M9", 272.680, 1.871], ["M9", 272.680, 98.569], ["M9", 265.480, 1.871], ["M9", 265.480, 98.569], ["M9", 258.280, 1.871], ["M9", 258.280, 98.569], ["M9", 251.080, 1.871], ["M9", 251.080, 98.569], ["M9", 243.880, 1.871], ["M9", 243.880, 98.569], ["M9", 236.680, 1.871], ["M9", 236.680, 98.569], ["M9", 229.480, 1.871], ["M9", 229.480, 98.569], ["M9", 222.280, 1.871], ["M9", 222.280, 98.569], ["M9", 215.080, 1.871], ["M9", 215.080, 98.569], ["M9", 207.880, 1.871], ["M9", 207.880, 98.569], ["M9", 200.680, 1.871], ["M9", 200.680, 98.569], ["M9", 193.480, 1.871], ["M9", 193.480, 98.569], ["M9", 186.280, 1.871], ["M9", 186.280, 98.569], ["M9", 179.080, 1.871], ["M9", 179.080, 98.569], ["M9", 171.880, 1.871], ["M9", 171.880, 98.569], ["M9", 164.680, 1.871], ["M9", 164.680, 98.569], ["M9", 157.480, 1.871], ["M9", 157.480, 98.569], ["M9", 150.280, 1.871], ["M9", 150.280, 98.569], ["M9", 143.080, 1.871], ["M9", 143.080, 98.569], ["M9", 135.880, 1.871], ["M9", 135.880, 98.569], ["M9", 128.680, 1.871], ["M9", 128.680, 98.569], ["M9", 121.480, 1.871], ["M9", 121.480, 98.569], ["M9", 114.280, 1.871], ["M9", 114.280, 98.569], ["M9", 107.080, 1.871], ["M9", 107.080, 98.569], ["M9", 99.880, 1.871], ["M9", 99.880, 98.569], ["M9", 92.680, 1.871], ["M9", 92.680, 98.569], ["M9", 85.480, 1.871], ["M9", 85.480, 98.569], ["M9", 78.280, 1.871], ["M9", 78.280, 98.569], ["M9", 71.080, 1.871], ["M9", 71.080, 98.569], ["M9", 63.880, 1.871], ["M9", 63.880, 98.569], ["M9", 56.680, 1.871], ["M9", 56.680, 98.569], ["M9", 49.480, 1.871], ["M9", 49.480, 98.569], ["M9", 42.280, 1.871], ["M9", 42.280, 98.569], ["M9", 35.080, 1.871], ["M9", 35.080, 98.569], ["M9", 27.880, 1.871], ["M9", 27.880, 98.569], ["M9", 20.680, 1.871], ["M9", 20.680, 98.569], ["M9", 13.480, 1.871], ["M9", 13.480, 98.569], ["M9", 6.280, 1.871], ["M9", 6.280, 98.569]]
sources.VSS = [["M9", 298.280, 1.871], ["M9", 298.280, 98.569], ["M9", 291.080, 1.871], ["M9", 291.080, 98.569], ["M9", 283.880, 1.871], ["M9", 283.880, 98.569], ["M9", 276.680, 1.871], ["M9", 276.680, 98.569], ["M9", 269.480, 1.871], ["M9", 269.480, 98.569], ["M9", 262.280, 1.871], ["M9", 262.280, 98.569], ["M9", 255.080, 1.871], ["M9", 255.080, 98.569], ["M9", 247.880, 1.871], ["M9", 247.880, 98.569], ["M9", 240.680, 1.871], ["M9", 240.680, 98.569], ["M9", 233.480, 1.871], ["M9", 233.480, 98.569], ["M9", 226.280, 1.871], ["M9", 226.280, 98.569], ["M9", 219.080, 1.871], ["M9", 219.080, 98.569], ["M9", 211.880, 1.871], ["M9", 211.880, 98.569], ["M9", 204.680, 1.871], ["M9", 204.680, 98.569], ["M9", 197.480, 1.871], ["M9", 197.480, 98.569], ["M9", 190.280, 1.871], ["M9", 190.280, 98.569], ["M9", 183.080, 1.871], ["M9", 183.080, 98.569], ["M9", 175.880, 1.871], ["M9", 175.880, 98.569], ["M9", 168.680, 1.871], ["M9", 168.680, 98.569], ["M9", 161.480, 1.871], ["M9", 161.480, 98.569], ["M9", 154.280, 1.871], ["M9", 154.280, 98.569], ["M9", 147.080, 1.871], ["M9", 147.080, 98.569], ["M9", 139.880, 1.871], ["M9", 139.880, 98.569], ["M9", 132.680, 1.871], ["M9", 132.680, 98.569], ["M9", 125.480, 1.871], ["M9", 125.480, 98.569], ["M9", 118.280, 1.871], ["M9", 118.280, 98.569], ["M9", 111.080, 1.871], ["M9", 111.080, 98.569], ["M9", 103.880, 1.871], ["M9", 103.880, 98.569], ["M9", 96.680, 1.871], ["M9", 96.680, 98.569], ["M9", 89.480, 1.871], ["M9", 89.480, 98.569], ["M9", 82.280, 1.871], ["M9", 82.280, 98.569], ["M9", 75.080, 1.871], ["M9", 75.080, 98.569], ["M9", 67.880, 1.871], ["M9", 67.880, 98.569], ["M9", 60.680, 1.871], ["M9", 60.680, 98.569], ["M9", 53.480, 1.871], ["M9", 53.480, 98.569], ["M9", 46.280, 1.871], ["M9", 46.280, 98.569], ["M9", 39.080, 1.871], ["M9", 39.080, 98.569], ["M9", 31.880, 1.871], ["M9", 31.880, 98.569], ["M9", 24.680, 1.871], ["M9", 24.680, 98.569], ["M9", 17.480, 1.871], ["M9", 17.480, 98.569], ["M9", 10.280, 1.871], ["M9", 10.280, 98.569], ["M9", 3.080, 1.871], ["M9", 3.080, 98.569]]

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------
# make m256-views copies the abstract and Liberty views of release 1.6
# under its own names.
[[rebuilt]]
committed = "views/charoite_cic_1.6.lef"
built     = "build/m256/views/charoite_cic_1.6.lef"

[[rebuilt]]
committed = "views/charoite_cic_1.6_*.lib"
built     = "build/m256/views/charoite_cic_1.6_*.lib"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the slave ignores address bits 1:0, and no register has a field in write-data bits 31:28, as the interface specification states"
