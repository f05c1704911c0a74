# ============================================================================
# charoite_cic_fix.toml
# Sign-off of the function fixes (release 1.8)
# ============================================================================
# Release 1.7's design with the fixes of the configuration copy point and of
# the tap grid of LTE symbol 4, laid out anew in release 1.7's slot and
# floorplan, under the east-west slot's limits.
include = "signoff/charoite_cic_ew.limits.toml"
name = "charoite_cic_fix"
design = "build/fix/source/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------
[files]
synth = "build/fix/synth/charoite_cic.v"
def   = "build/fix/final/charoite_cic.def"
gds   = "build/fix/final/charoite_cic.gds"

# ----------------------------------------------------------------------------
# Abstract of release 1.7
# ----------------------------------------------------------------------------
# Ports, pin places, pin order and outline are held to release 1.7's final
# layout, so the chip's floorplan takes release 1.8 unchanged.
[frozen]
start  = "build/ew/final/charoite_cic.def"
keep   = ["ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Release 1.6's constraints, as make m256-constraints writes them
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
sources.VDD = [["M9", 243.880, 1.871], ["M9", 243.880, 122.329], ["M9", 236.680, 1.871], ["M9", 236.680, 122.329], ["M9", 229.480, 1.871], ["M9", 229.480, 122.329], ["M9", 222.280, 1.871], ["M9", 222.280, 122.329], ["M9", 215.080, 1.871], ["M9", 215.080, 122.329], ["M9", 207.880, 1.871], ["M9", 207.880, 122.329], ["M9", 200.680, 1.871], ["M9", 200.680, 122.329], ["M9", 193.480, 1.871], ["M9", 193.480, 122.329], ["M9", 186.280, 1.871], ["M9", 186.280, 122.329], ["M9", 179.080, 1.871], ["M9", 179.080, 122.329], ["M9", 171.880, 1.871], ["M9", 171.880, 122.329], ["M9", 164.680, 1.871], ["M9", 164.680, 122.329], ["M9", 157.480, 1.871], ["M9", 157.480, 122.329], ["M9", 150.280, 1.871], ["M9", 150.280, 122.329], ["M9", 143.080, 1.871], ["M9", 143.080, 122.329], ["M9", 135.880, 1.871], ["M9", 135.880, 122.329], ["M9", 128.680, 1.871], ["M9", 128.680, 122.329], ["M9", 121.480, 1.871], ["M9", 121.480, 122.329], ["M9", 114.280, 1.871], ["M9", 114.280, 122.329], ["M9", 107.080, 1.871], ["M9", 107.080, 122.329], ["M9", 99.880, 1.871], ["M9", 99.880, 122.329], ["M9", 92.680, 1.871], ["M9", 92.680, 122.329], ["M9", 85.480, 1.871], ["M9", 85.480, 122.329], ["M9", 78.280, 1.871], ["M9", 78.280, 122.329], ["M9", 71.080, 1.871], ["M9", 71.080, 122.329], ["M9", 63.880, 1.871], ["M9", 63.880, 122.329], ["M9", 56.680, 1.871], ["M9", 56.680, 122.329], ["M9", 49.480, 1.871], ["M9", 49.480, 122.329], ["M9", 42.280, 1.871], ["M9", 42.280, 122.329], ["M9", 35.080, 1.871], ["M9", 35.080, 122.329], ["M9", 27.880, 1.871], ["M9", 27.880, 122.329], ["M9", 20.680, 1.871], ["M9", 20.680, 122.329], ["M9", 13.480, 1.871], ["M9", 13.480, 122.329], ["M9", 6.280, 1.871], ["M9", 6.280, 122.329]]
sources.VSS = [["M9", 240.680, 1.871], ["M9", 240.680, 122.329], ["M9", 233.480, 1.871], ["M9", 233.480, 122.329], ["M9", 226.280, 1.871], ["M9", 226.280, 122.329], ["M9", 219.080, 1.871], ["M9", 219.080, 122.329], ["M9", 211.880, 1.871], ["M9", 211.880, 122.329], ["M9", 204.680, 1.871], ["M9", 204.680, 122.329], ["M9", 197.480, 1.871], ["M9", 197.480, 122.329], ["M9", 190.280, 1.871], ["M9", 190.280, 122.329], ["M9", 183.080, 1.871], ["M9", 183.080, 122.329], ["M9", 175.880, 1.871], ["M9", 175.880, 122.329], ["M9", 168.680, 1.871], ["M9", 168.680, 122.329], ["M9", 161.480, 1.871], ["M9", 161.480, 122.329], ["M9", 154.280, 1.871], ["M9", 154.280, 122.329], ["M9", 147.080, 1.871], ["M9", 147.080, 122.329], ["M9", 139.880, 1.871], ["M9", 139.880, 122.329], ["M9", 132.680, 1.871], ["M9", 132.680, 122.329], ["M9", 125.480, 1.871], ["M9", 125.480, 122.329], ["M9", 118.280, 1.871], ["M9", 118.280, 122.329], ["M9", 111.080, 1.871], ["M9", 111.080, 122.329], ["M9", 103.880, 1.871], ["M9", 103.880, 122.329], ["M9", 96.680, 1.871], ["M9", 96.680, 122.329], ["M9", 89.480, 1.871], ["M9", 89.480, 122.329], ["M9", 82.280, 1.871], ["M9", 82.280, 122.329], ["M9", 75.080, 1.871], ["M9", 75.080, 122.329], ["M9", 67.880, 1.871], ["M9", 67.880, 122.329], ["M9", 60.680, 1.871], ["M9", 60.680, 122.329], ["M9", 53.480, 1.871], ["M9", 53.480, 122.329], ["M9", 46.280, 1.871], ["M9", 46.280, 122.329], ["M9", 39.080, 1.871], ["M9", 39.080, 122.329], ["M9", 31.880, 1.871], ["M9", 31.880, 122.329], ["M9", 24.680, 1.871], ["M9", 24.680, 122.329], ["M9", 17.480, 1.871], ["M9", 17.480, 122.329], ["M9", 10.280, 1.871], ["M9", 10.280, 122.329], ["M9", 3.080, 1.871], ["M9", 3.080, 122.329]]

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------
# make fix-views copies the abstract and Liberty views of release 1.8 under
# its own names.
[[rebuilt]]
committed = "views/charoite_cic_1.8.lef"
built     = "build/fix/views/charoite_cic_1.8.lef"

[[rebuilt]]
committed = "views/charoite_cic_1.8_*.lib"
built     = "build/fix/views/charoite_cic_1.8_*.lib"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the slave ignores address bits 1:0, and no register has a field in write-data bits 31:28, as the interface specification states"
