# ===================================================================
# Makefile - Lusaka-CRS build, test and sign-off
# ===================================================================

BUILD          ?= build
SIGNOFF_CONFIG := signoff/lusaka_crs.toml
SIGNOFF_JOBS   ?= 8

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
-include flow/backend.mk

.DEFAULT_GOAL := all

.PHONY: all ci ci-function ci-floorplan

all: flow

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

ci: ci-function xcheck flow-ci ci-floorplan flow-early flow-equiv
