# ===================================================================
# lusaka_crs_1g_reset.toml - sign-off of the reset ECO, release 2.1
# ===================================================================

include = ["signoff/lusaka_crs_1g.limits.toml", "signoff/lusaka_crs_power.toml",
           "signoff/lusaka_crs_common.toml"]
design  = "eco/design.json"
name    = "lusaka_crs_1g_reset"

# The RTL is release 2.0's with eco/rtl.patch, and equivalence is proved
# against its own synthesized netlist
[files]
synth = "build/eco/synth/lusaka_crs.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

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
# Base layout
# ===================================================================

# Release 2.0's routed DEF, which the ECO stage checks against the
# checksum of run 017 before it starts. The ECO changes connections and
# wires on M1 to M3 and the vias between them only.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "Pad", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only ECO of the register-port reset: two inputs of one gate move to another net, with new wires on M1 to M3"

# A metal-only ECO adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ===================================================================
# Faults
# ===================================================================

# Release 2.0's register file, without the fix and without the check on
# the held fields, must fail the window sweep of reg_reset by its
# outcomes alone
[[fault]]
name  = "release_2_0_registers"
patch = "eco/faults/release_2_0_registers.patch"
fails = "bench"

# The crossing faults of release 1.1, regenerated against the patched
# copy
[[fault]]
name  = "release_1_0_crossing"
patch = "eco/faults/release_1_0_crossing.patch"
fails = "bench"

[[fault]]
name  = "acknowledge_cleared_by_reset"
patch = "eco/faults/acknowledge_cleared_by_reset.patch"
fails = "bench"

# The fields cleared by the register-port reset again, with the check
# on the held fields in place, must fail on that check
[[fault]]
name  = "fields_cleared_by_reset"
patch = "eco/faults/fields_cleared_by_reset.patch"
fails = "bench"
