# ===================================================================
# lusaka_crs_1g.toml - sign-off of the 1 GHz grade, release 2.0
# ===================================================================

include = ["signoff/lusaka_crs_1g.limits.toml", "signoff/lusaka_crs_power.toml",
           "signoff/lusaka_crs_common.toml"]
design  = "design.json"
name    = "lusaka_crs_1g"

[files]
synth = "build/synth/lusaka_crs.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ===================================================================
# Updated kit
# ===================================================================

# Extraction rules with 12% more wire capacitance on M2 to M7, written
# by flow/derive_kit.py from the kit's own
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
# Faults
# ===================================================================

# The register file of release 1.0 performs a read again after a core
# reset, and the core_reset run must catch it
[[fault]]
name  = "release_1_0_crossing"
patch = "tests/cases/faults/release_1_0_crossing.patch"
fails = "bench"

# The acknowledge cleared by the core reset again, with the crossing
# checks of release 1.1 in place
[[fault]]
name  = "acknowledge_cleared_by_reset"
patch = "tests/cases/faults/acknowledge_cleared_by_reset.patch"
fails = "bench"
