# ===================================================================
# lusaka_crs.toml - sign-off configuration of the frozen design
# ===================================================================

include = ["signoff/lusaka_crs.limits.toml", "signoff/lusaka_crs_power.toml",
           "signoff/lusaka_crs_common.toml"]
design  = "design.json"

[files]
synth = "build/synth/lusaka_crs.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"
