# ===================================================================
# lusaka_crs_1g_compact.toml - sign-off of release 3.0
# ===================================================================

include = ["signoff/lusaka_crs_1g_compact.limits.toml", "signoff/lusaka_crs_compact_power.toml",
           "signoff/lusaka_crs_common.toml"]
design  = "design.json"
name    = "lusaka_crs_1g_compact"

# A copy of the layout is judged with -D synth=... and -D layout=...
# naming its folders
[vars]
synth  = "build/synth"
layout = "build/flow"

[files]
synth = "$synth/lusaka_crs.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ===================================================================
# Power grid
# ===================================================================

# The feed points come from the power grid script
[[rebuilt]]
committed = "signoff/lusaka_crs_compact_power.toml"
built     = "build/flow/power_sources.toml"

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

# The fields cleared by the register-port reset again, with the check
# on the held fields in place, must fail on that check
[[fault]]
name  = "fields_cleared_by_reset"
patch = "tests/cases/faults/fields_cleared_by_reset.patch"
fails = "bench"

# Each page's threshold copy taken when the writer takes the first word
# from the hit input buffer again, and the thresholds run must catch it
[[fault]]
name  = "threshold_copy_at_writer"
patch = "tests/cases/faults/threshold_copy_at_writer.patch"
fails = "bench"
