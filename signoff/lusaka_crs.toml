# ===================================================================
# lusaka_crs.toml - sign-off configuration of the frozen design
# ===================================================================

include = "signoff/lusaka_crs.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/lusaka_crs.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ===================================================================
# Modes
# ===================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lusaka_crs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lusaka_crs_shift.sdc"]

# ===================================================================
# Macros
# ===================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# ===================================================================
# Power
# ===================================================================

[power]
workload = "test=workload"

# ===================================================================
# Inserted logic
# ===================================================================

# The layout swaps the flip-flops for scan flip-flops and stitches the
# chains between scan_in and scan_out, so the netlist matches the RTL
# only while scan_en is low. test_mode is not held, since its reset
# bypass is in the RTL as well.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan is stitched in the layout"
