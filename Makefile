# ===================================================================
# Makefile - Lusaka-CRS build, test and sign-off
# ===================================================================

BUILD          ?= build
SIGNOFF_CONFIG := signoff/lusaka_crs_1g_compact.toml
SIGNOFF_JOBS   ?= 8
# --release judges make signoff at the release bars
SIGNOFF_FLAGS  ?=
# The bench runs at the period of the 1 GHz grade
BENCH_PERIOD   := 1.000

# Updated kit: banned cells, extraction rules and layer RC, from
# synthesis on
UPDATE_KIT_DIR   ?= $(BUILD)/kit
UPDATE_KIT_FILES := $(UPDATE_KIT_DIR)/banned_cells.txt $(UPDATE_KIT_DIR)/rcx_patterns.rules \
                    $(UPDATE_KIT_DIR)/setRC.tcl

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/views.mk
include lockstep/lockstep.mk

.DEFAULT_GOAL := all

.PHONY: all ci ci-function ci-floorplan

# Every target at this commit builds release 3.1, the compact derivative
# of the low-power 1 GHz grade, from rtl/ on the updated kit. Releases
# 1.0 to 3.0 are built by the release-* targets below, each in a
# checkout of its own commit.
all: backend views

# -------------------------------------------------------------------
# Continuous integration
# -------------------------------------------------------------------

# Sign-off's function checks: lock, design description, bench runs on
# the RTL, coverage and mutants. The configuration names the updated
# kit's extraction rules, which must exist even for these checks.
ci-function: $(UPDATE_KIT_FILES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function -j $(SIGNOFF_JOBS)

# The floorplan check reads the stitched placement, the last that the
# CI flow makes
ci-floorplan: flow-ci
	$(MAKE) --no-print-directory flow-check CHECK_PLACED_DEF=$(FLOW_DIR)/scan_stitch.def

ci: ci-function xcheck latency reset-window reset-window-fault lockstep lockstep-planted flow-ci \
    ci-floorplan flow-early flow-equiv

# -------------------------------------------------------------------
# Sign-off
# -------------------------------------------------------------------

# Rebuilds release 3.1 to GDS and signs it off, and rebuilds release
# 2.2's layout and views in its own checkout for the comparison. Every
# step runs even when an earlier one fails, and the target fails if any
# of them did.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory backend || status=1; \
	$(MAKE) --no-print-directory flow-check || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FLOW_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory latency || status=1; \
	$(MAKE) --no-print-directory check-layout DEF=$(FLOW_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory reset-window || status=1; \
	$(MAKE) --no-print-directory reset-window-fault || status=1; \
	$(MAKE) --no-print-directory lockstep || status=1; \
	$(MAKE) --no-print-directory lockstep-planted || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory ir-share || status=1; \
	$(MAKE) --no-print-directory ir-share-fault || status=1; \
	$(MAKE) --no-print-directory release-2.2 RELEASE_TARGET=views || status=1; \
	$(MAKE) --no-print-directory release-2.2-check || status=1; \
	$(MAKE) --no-print-directory views-compare || status=1; \
	exit $$status

# -------------------------------------------------------------------
# Earlier releases, each from a checkout of its own commit
# -------------------------------------------------------------------

# Release 1.0 (850 MHz, frozen and kit update databases), release 1.1
# (850 MHz, crossing ECO on the kit update database), release 2.0 (the
# 1 GHz grade), release 2.1 (register-port reset ECO on release 2.0),
# release 2.2 (the low-power grade) and release 3.0 (the compact
# derivative before the threshold copy was mended). A checkout in the
# build folder has no locked files beside it, so sign-off judges it
# against the limits committed with it. Releases 2.0 to 3.0 rebuild
# their layouts byte for byte at THREADS=8 only.
RELEASE_1_0    := 7f306ddb35df768218162993ccf7b2167c912d54
RELEASE_1_1    := 7ae8568
RELEASE_2_0    := 5eee464dabad01aaabc156c3e8c125a2e7c052ff
RELEASE_2_1    := 1449e0a7f202dc75e00d388ec042d895c769e228
RELEASE_2_2    := 1ab96444333cf0cd98b3fcdcf2fbc4cfe1700f0e
RELEASE_3_0    := 1ae7bb0a252ea72396949e104a54b1fe1cef32c0
RELEASE_TARGET ?= signoff
RELEASES       := 1.0 1.1 2.0 2.1 2.2 3.0

.PHONY: $(addprefix release-,$(RELEASES)) $(addprefix release-checkout-,$(RELEASES))

$(addprefix release-checkout-,$(RELEASES)): release-checkout-%:
	rm -rf $(BUILD)/release-$*
	mkdir -p $(BUILD)/release-$*
	git archive $(RELEASE_$(subst .,_,$*)) | tar -x -C $(BUILD)/release-$*
	mkdir -p $(BUILD)/release-$*/build

$(addprefix release-,$(RELEASES)): release-%: release-checkout-%
	$(MAKE) -C $(BUILD)/release-$* $(RELEASE_TARGET) THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	    SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

# Release 2.2's routed layout, rebuilt at THREADS=8, against run 021's
RELEASE_2_2_DEF_MD5 := becb6cc292c241269250b6c6d40a19f4

.PHONY: release-2.2-check
release-2.2-check:
	@test "$$(md5sum < $(BUILD)/release-2.2/build/flow/final.def | cut -d' ' -f1)" = $(RELEASE_2_2_DEF_MD5) \
	  && echo "release 2.2 rebuilt to run 021's DEF ($(RELEASE_2_2_DEF_MD5))" \
	  || { echo "release 2.2's rebuilt DEF differs from run 021's"; exit 1; }
