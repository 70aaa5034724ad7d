# ===================================================================
# Makefile - Lusaka-CRS build, test and sign-off
# ===================================================================

BUILD          ?= build
SIGNOFF_CONFIG := signoff/lusaka_crs.toml
SIGNOFF_JOBS   ?= 8
# --release judges both runs of make signoff at the release bars
SIGNOFF_FLAGS  ?=

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/views.mk
include eco/eco.mk
include eco/crossing.mk

.DEFAULT_GOAL := all

.PHONY: all ci ci-function ci-floorplan

# Databases:
#   backend, views          frozen database, old kit (release 1.0)
#   eco, eco-views          kit update database (release 1.0), the base
#                           of the crossing ECO
#   crossing, crossing-views  crossing ECO on the kit update database,
#                           with the RTL of eco/crossing.patch (release 1.1)
# A full flow of the patched RTL is not a target: release 1.1 is the
# ECO of the routed base, never a new layout.
all: backend views eco eco-views crossing crossing-views

# The function checks, the four-state check and the latency testbench
# run on the RTL of release 1.1
CROSSING_BENCH = BENCH_RTL='$(CROSSING_RTL)' BENCH_DIR=$(CROSSING_DIR)/tb

# -------------------------------------------------------------------
# Continuous integration
# -------------------------------------------------------------------

# Sign-off's function checks: lock, design description, bench runs on
# the RTL, coverage and mutants
# The sign-off configuration names the updated kit's extraction rules,
# which must exist even for these checks
ci-function: crossing-rtl $(UPDATE_KIT_FILES)
	signoff run $(CROSSING_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function -j $(SIGNOFF_JOBS)

ci-xcheck: crossing-rtl
	$(MAKE) --no-print-directory xcheck $(CROSSING_BENCH)

ci-latency: crossing-rtl
	$(MAKE) --no-print-directory latency $(CROSSING_BENCH)

# The floorplan check reads the stitched placement, the last that the
# CI flow makes
ci-floorplan: flow-ci
	$(MAKE) --no-print-directory flow-check CHECK_PLACED_DEF=$(FLOW_DIR)/scan_stitch.def

ci: ci-function ci-xcheck ci-latency flow-ci ci-floorplan flow-early flow-equiv

# -------------------------------------------------------------------
# Sign-off
# -------------------------------------------------------------------

# Rebuilds the frozen and the kit update databases of release 1.0,
# holds them to their checksums, makes the crossing ECO on the second
# and signs off the result, which release 1.1 hands over. Every step
# runs even when an earlier one fails, and the target fails if any of
# them did.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory backend || status=1; \
	$(MAKE) --no-print-directory flow-check || status=1; \
	$(MAKE) --no-print-directory route-check || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(MAKE) --no-print-directory crossing || status=1; \
	signoff run $(CROSSING_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(CROSSING_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory ci-xcheck || status=1; \
	$(MAKE) --no-print-directory ci-latency || status=1; \
	$(MAKE) --no-print-directory check-layout DEF=$(CROSSING_DIR)/final.def || status=1; \
	exit $$status
