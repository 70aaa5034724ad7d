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

.DEFAULT_GOAL := all

.PHONY: all ci ci-function ci-floorplan

all: backend views eco eco-views

# -------------------------------------------------------------------
# Continuous integration
# -------------------------------------------------------------------

# Sign-off's function checks: lock, design description, bench runs on
# the RTL, coverage and mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function -j $(SIGNOFF_JOBS)

# The floorplan check reads the stitched placement, the last that the
# CI flow makes
ci-floorplan: flow-ci
	$(MAKE) --no-print-directory flow-check CHECK_PLACED_DEF=$(FLOW_DIR)/scan_stitch.def

ci: ci-function xcheck latency flow-ci ci-floorplan flow-early flow-equiv

# -------------------------------------------------------------------
# Sign-off
# -------------------------------------------------------------------

# Rebuilds the layout to GDS, runs every check of the sign-off command
# and then the project's own scripts. Every step runs even when an
# earlier one fails, and the target fails if any of them did.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory backend || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FLOW_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory latency || status=1; \
	$(MAKE) --no-print-directory flow-check || status=1; \
	$(MAKE) --no-print-directory check-layout DEF=$(FLOW_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory route-check || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory check-layout DEF=$(ECO_DIR)/final.def || status=1; \
	exit $$status
