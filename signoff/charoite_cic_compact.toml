# ============================================================================
# charoite_cic_compact.toml
# Sign-off of the compact base (release 1.5)
# ============================================================================
# Release 1.4's function from its patched copy, laid out anew at 1.0 GHz in
# the smaller slot.
include = "signoff/charoite_cic_compact.limits.toml"
name = "charoite_cic_compact"
design = "build/compact/source/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------
[files]
synth = "build/compact/synth/charoite_cic.v"
def   = "build/compact/final/charoite_cic.def"
gds   = "build/compact/final/charoite_cic.gds"

# ----------------------------------------------------------------------------
# Ports of release 1.4
# ----------------------------------------------------------------------------
# The ports and their order along each edge are held to release 1.4's final
# layout. The outline and the pin positions are new by design: the die is
# 301.320 x 100.440 um in place of 327.888 x 111.240, and the pins follow
# its edges.
[frozen]
start  = "build/eco2/final/charoite_cic.def"
keep   = ["ports", "pin_order"]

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
sources.VDD = [["M9", 294.280, 1.871], ["M9", 294.280, 98.569], ["M9", 287.080, 1.871], ["M9", 287.080, 98.569], ["M9", 279.880, 1.871], ["M9", 279.880, 98.569], ["M9", 272.680, 1.871], ["M9", 272.680, 98.569], ["M9", 265.480, 1.871], ["M9", 265.480, 98.569], ["M9", 258.280, 1.871], ["M9", 258.280, 98.569], ["M9", 251.080, 1.871], ["M9", 251.080, 98.569], ["M9", 243.880, 1.871], ["M9", 243.880, 98.569], ["M9", 236.680, 1.871], ["M9", 236.680, 98.569], ["M9", 229.480, 1.871], ["M9", 229.480, 98.569], ["M9", 222.280, 1.871], ["M9", 222.280, 98.569], ["M9", 215.080, 1.871], ["M9", 215.080, 98.569], ["M9", 207.880, 1.871], ["M9", 207.880, 98.569], ["M9", 200.680, 1.871], ["M9", 200.680, 98.569], ["M9", 193.480, 1.871], ["M9", 193.480, 98.569], ["M9", 186.280, 1.871], ["M9", 186.280, 98.569], ["M9", 179.080, 1.871], ["M9", 179.080, 98.569], ["M9", 171.880, 1.871], ["M9", 171.880, 98.569], ["M9", 164.680, 1.871], ["M9", 164.680, 98.569], ["M9", 157.480, 1.871], ["M9", 157.480, 98.569], ["M9", 150.280, 1.871], ["M9", 150.280, 98.569], ["M9", 143.080, 1.871], ["M9", 143.080, 98.569], ["M9", 135.880, 1.871], ["M9", 135.880, 98.569], ["M9", 128.680, 1.871], ["M9", 128.680, 98.569], ["M9", 121.480, 1.871], ["M9", 121.480, 98.569], ["M9", 114.280, 1.871], ["M9", 114.280, 98.569], ["M9", 107.080, 1.871], ["M9", 107.080, 98.569], ["M9", 99.880, 1.871], ["M9", 99.880, 98.569], ["M9", 92.680, 1.871], ["M9", 92.680, 98.569], ["M9", 85.480, 1.871], ["M9", 85.480, 98.569], ["M9", 78.280, 1.871], ["M9", 78.280, 98.569], ["M9", 71.080, 1.871], ["M9", 71.080, 98.569], ["M9", 63.880, 1.871], ["M9", 63.880, 98.569], ["M9", 56.680, 1.871], ["M9", 56.680, 98.569], ["M9", 49.480, 1.871], ["M9", 49.480, 98.569], ["M9", 42.280, 1.871], ["M9", 42.280, 98.569], ["M9", 35.080, 1.871], ["M9", 35.080, 98.569], ["M9", 27.880, 1.871], ["M9", 27.880, 98.569], ["M9", 20.680, 1.871], ["M9", 20.680, 98.569], ["M9", 13.480, 1.871], ["M9", 13.480, 98.569], ["M9", 6.280, 1.871], ["M9", 6.280, 98.569]]
sources.VSS = [["M9", 298.280, 1.871], ["M9", 298.280, 98.569], ["M9", 291.080, 1.871], ["M9", 291.080, 98.569], ["M9", 283.880, 1.871], ["M9", 283.880, 98.569], ["M9", 276.680, 1.871], ["M9", 276.680, 98.569], ["M9", 269.480, 1.871], ["M9", 269.480, 98.569], ["M9", 262.280, 1.871], ["M9", 262.280, 98.569], ["M9", 255.080, 1.871], ["M9", 255.080, 98.569], ["M9", 247.880, 1.871], ["M9", 247.880, 98.569], ["M9", 240.680, 1.871], ["M9", 240.680, 98.569], ["M9", 233.480, 1.871], ["M9", 233.480, 98.569], ["M9", 226.280, 1.871], ["M9", 226.280, 98.569], ["M9", 219.080, 1.871], ["M9", 219.080, 98.569], ["M9", 211.880, 1.871], ["M9", 211.880, 98.569], ["M9", 204.680, 1.871], ["M9", 204.680, 98.569], ["M9", 197.480, 1.871], ["M9", 197.480, 98.569], ["M9", 190.280, 1.871], ["M9", 190.280, 98.569], ["M9", 183.080, 1.871], ["M9", 183.080, 98.569], ["M9", 175.880, 1.871], ["M9", 175.880, 98.569], ["M9", 168.680, 1.871], ["M9", 168.680, 98.569], ["M9", 161.480, 1.871], ["M9", 161.480, 98.569], ["M9", 154.280, 1.871], ["M9", 154.280, 98.569], ["M9", 147.080, 1.871], ["M9", 147.080, 98.569], ["M9", 139.880, 1.871], ["M9", 139.880, 98.569], ["M9", 132.680, 1.871], ["M9", 132.680, 98.569], ["M9", 125.480, 1.871], ["M9", 125.480, 98.569], ["M9", 118.280, 1.871], ["M9", 118.280, 98.569], ["M9", 111.080, 1.871], ["M9", 111.080, 98.569], ["M9", 103.880, 1.871], ["M9", 103.880, 98.569], ["M9", 96.680, 1.871], ["M9", 96.680, 98.569], ["M9", 89.480, 1.871], ["M9", 89.480, 98.569], ["M9", 82.280, 1.871], ["M9", 82.280, 98.569], ["M9", 75.080, 1.871], ["M9", 75.080, 98.569], ["M9", 67.880, 1.871], ["M9", 67.880, 98.569], ["M9", 60.680, 1.871], ["M9", 60.680, 98.569], ["M9", 53.480, 1.871], ["M9", 53.480, 98.569], ["M9", 46.280, 1.871], ["M9", 46.280, 98.569], ["M9", 39.080, 1.871], ["M9", 39.080, 98.569], ["M9", 31.880, 1.871], ["M9", 31.880, 98.569], ["M9", 24.680, 1.871], ["M9", 24.680, 98.569], ["M9", 17.480, 1.871], ["M9", 17.480, 98.569], ["M9", 10.280, 1.871], ["M9", 10.280, 98.569], ["M9", 3.080, 1.871], ["M9", 3.080, 98.569]]

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------
# make compact-views copies the abstract and Liberty views of release 1.5
# under its own names.
[[rebuilt]]
committed = "views/charoite_cic_1.5.lef"
built     = "build/compact/views/charoite_cic_1.5.lef"

[[rebuilt]]
committed = "views/charoite_cic_1.5_*.lib"
built     = "build/compact/views/charoite_cic_1.5_*.lib"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the slave ignores address bits 1:0, and no register has a field in write-data bits 31:28, as the interface specification states"
