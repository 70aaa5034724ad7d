# ===================================================================
# lusaka_crs_crossing.toml - sign-off of the crossing ECO, release 1.1
# ===================================================================

include = ["signoff/lusaka_crs.limits.toml", "signoff/lusaka_crs_power.toml",
           "signoff/lusaka_crs_common.toml"]
design  = "design_crossing.json"
name    = "lusaka_crs_crossing"

# The RTL is the frozen RTL with eco/crossing.patch, and equivalence is
# proved against its own synthesized netlist
[files]
synth = "build/crossing/synth/lusaka_crs.v"
def   = "build/crossing/final.def"
gds   = "build/crossing/final.gds"

# ===================================================================
# Updated kit
# ===================================================================

# Extraction rules with 12% more wire capacitance on M2 to M7, written
# by eco/derive_kit.py from the kit's own
[[corner]]
name = "SS"
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/kit/rcx_patterns.rules"

# ===================================================================
# Base database
# ===================================================================

# Macro placement, rows, the power grid and every standard cell but the
# ECO's own are compared by eco/check_frozen.py
[frozen]
start  = "build/eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the crossing ECO changes the logic of the register-port crossing on the kit update database (three gates replaced, three registers renamed), with its ports, pins and outline"

# ===================================================================
# Faults
# ===================================================================

# The register file of release 1.0 performs a read again after a core
# reset, and the core_reset run must catch it
[[fault]]
name  = "release_1_0_crossing"
build = "cp rtl/lcrs_regs.sv build/crossing/rtl/lcrs_regs.sv"
fails = "bench"

# The acknowledge cleared by the core reset again, with the crossing
# checks of the new RTL in place
[[fault]]
name  = "acknowledge_cleared_by_reset"
build = "patch -p1 -d build/crossing < tests/cases/faults/acknowledge_cleared_by_reset.patch"
fails = "bench"
