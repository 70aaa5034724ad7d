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

.PHONY: all ci ci-function

all: flow

# -------------------------------------------------------------------
# Continuous integration
# -------------------------------------------------------------------

# Sign-off's function checks: lock, design description, bench runs on
# the RTL and mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants \
	    --out $(BUILD)/signoff/function -j $(SIGNOFF_JOBS)

ci: ci-function xcheck flow-ci flow-check flow-early flow-equiv
