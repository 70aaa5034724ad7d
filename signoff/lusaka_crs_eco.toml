# ===================================================================
# lusaka_crs_eco.toml - sign-off configuration of the kit update ECO
# ===================================================================

include = ["signoff/lusaka_crs.limits.toml", "signoff/lusaka_crs_power.toml",
           "signoff/lusaka_crs_common.toml"]
design  = "design.json"
name    = "lusaka_crs_eco"

# The ECO changes no function, so equivalence is proved against the
# frozen design's synthesized netlist
[files]
synth = "build/synth/lusaka_crs.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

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
# Frozen database
# ===================================================================

# Macro placement and the power grid are compared by eco/check_frozen.py
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit update swaps banned cells and repairs timing at the raised capacitance, with the pins and outline of the frozen block"
