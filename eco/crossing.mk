# ===================================================================
# crossing.mk - register-port crossing ECO, release 1.1
# ===================================================================

CROSSING_DIR     ?= $(BUILD)/crossing
CROSSING_CONFIG  := signoff/lusaka_crs_crossing.toml
CROSSING_DESIGN  := design_crossing.json
CROSSING_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CROSSING_DESIGN)"))["files"]))' 2>/dev/null)
BASE_SUMS        := eco/base.md5

# -------------------------------------------------------------------
# RTL of release 1.1: the frozen RTL with the crossing patch
# -------------------------------------------------------------------
$(CROSSING_DIR)/rtl/patched: $(wildcard rtl/*.sv) eco/crossing.patch
	rm -rf $(CROSSING_DIR)/rtl
	mkdir -p $(CROSSING_DIR)/rtl
	cp rtl/*.sv $(CROSSING_DIR)/rtl/
	patch -p1 -d $(CROSSING_DIR) --no-backup-if-mismatch < eco/crossing.patch
	touch $@

$(CROSSING_RTL): $(CROSSING_DIR)/rtl/patched

.PHONY: crossing-rtl crossing-synth crossing-base crossing crossing-check crossing-views

crossing-rtl: $(CROSSING_DIR)/rtl/patched

# Synthesized netlist of the new RTL, the reference of the equivalence
# checks, with the frozen design's synthesis script and settings
crossing-synth: crossing-rtl
	@$(MAKE) --no-print-directory synth SYNTH_RTL='$(CROSSING_RTL)' SYNTH_DIR=$(CROSSING_DIR)/synth

# -------------------------------------------------------------------
# Base: the kit update database of release 1.0
# -------------------------------------------------------------------

# The routed DEF files must equal those of release 1.0, which the flow
# rebuilds byte for byte at THREADS=8
crossing-base: $(FLOW_DIR)/final.def $(ECO_DIR)/final.def
	@grep -v '^#' $(BASE_SUMS) | md5sum --check --strict - \
	    || { echo "FAIL the rebuilt database is not release 1.0's (THREADS=$(THREADS))"; exit 1; }

# -------------------------------------------------------------------
# ECO stage on the kit update database
# -------------------------------------------------------------------
crossing_inputs := eco/crossing_eco.tcl $(UPDATE_KIT_FILES) $(ECO_DIR)/kit_update.odb \
                   $(BACKEND_COMMON) $(FLOW_COMMON) $(FLOW_SDC_FILES)

$(CROSSING_DIR)/crossing_eco.md5: $(crossing_inputs) FORCE
	@mkdir -p $(CROSSING_DIR)
	@md5sum $(crossing_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CROSSING_DIR)/crossing_eco.odb: $(CROSSING_DIR)/crossing_eco.md5
	@$(MAKE) --no-print-directory crossing-base
	UPDATE_KIT_DIR=$(abspath $(UPDATE_KIT_DIR)) ECO_BASE=$(abspath $(ECO_DIR)) ECO_BUILD=$(abspath $(CROSSING_DIR)) \
	    $(FLOW_ENV) $(PNR_RUN) eco/crossing_eco.tcl > $(CROSSING_DIR)/crossing_eco.log 2>&1 \
	    || { grep -v '^read ' $(CROSSING_DIR)/crossing_eco.log | tail -20; exit 1; }
	@cat $(CROSSING_DIR)/reports/crossing_eco.txt
	@grep -h 'done in' $(CROSSING_DIR)/crossing_eco.log

$(CROSSING_DIR)/final.def $(CROSSING_DIR)/final.v: $(CROSSING_DIR)/crossing_eco.odb
	@test -s $@ || { echo "$@ is missing, rerun the ECO stage"; exit 1; }

$(CROSSING_DIR)/final.gds: $(CROSSING_DIR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $< --platform $(FLOW_PLATFORM) --top lusaka_crs \
	    --lef $(BACKEND_LEFS) --gds $(BACKEND_GDS) --out $@ > $(CROSSING_DIR)/merge_gds.log 2>&1 \
	    || { tail -5 $(CROSSING_DIR)/merge_gds.log; exit 1; }
	@cat $(CROSSING_DIR)/merge_gds.log

# The whole layout with the ECO's cells framed, and a close view of them
$(CROSSING_DIR)/routed.png: $(CROSSING_DIR)/final.def eco/picture_eco.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CROSSING_DIR)/final.def PICTURE_PNG=$(abspath $@) \
	    PICTURE_MARK='u_regs.eco_* u_regs.u_request_sync.eco_*' \
	    $(FLOW_ENV) $(OPENROAD) -no_splash -gui eco/picture_eco.tcl > $(CROSSING_DIR)/picture_routed.log 2>&1
	@test -s $@ || { tail -5 $(CROSSING_DIR)/picture_routed.log; exit 1; }

crossing: $(CROSSING_DIR)/final.gds $(CROSSING_DIR)/routed.png
	@$(MAKE) --no-print-directory crossing-synth
	@$(MAKE) --no-print-directory crossing-check

# -------------------------------------------------------------------
# Checks against the base layout
# -------------------------------------------------------------------

# Die, rows, pins, power grid and macros as in the base, no banned cell,
# and no standard cell changed but the ECO's own
crossing-check: $(CROSSING_DIR)/final.def $(ECO_DIR)/final.def $(UPDATE_KIT_DIR)/banned_cells.txt
	$(PYTHON_EXE) eco/check_frozen.py --frozen $(ECO_DIR)/final.def --eco $(CROSSING_DIR)/final.def \
	    --banned $(UPDATE_KIT_DIR)/banned_cells.txt --macros fakeram_256x128 fakeram7_256x32 \
	    --changes-at-most 6
	$(PYTHON_EXE) flow/check_reservation.py --def $(CROSSING_DIR)/final.def --settings flow/settings.tcl --lef $(TECH_LEF)

# Views of the ECO database, timed with the updated kit, and what moved
# against the views of the base
crossing-views: $(CROSSING_DIR)/final.gds $(UPDATE_KIT_FILES)
	$(MAKE) --no-print-directory views VIEW_DIR=$(BUILD)/views_crossing VIEW_DEF=$(CROSSING_DIR)/final.def \
	    VIEW_GDS=$(CROSSING_DIR)/final.gds VIEW_KIT_DIR=$(abspath $(UPDATE_KIT_DIR))
	$(MAKE) --no-print-directory eco-views
	@$(PYTHON_EXE) eco/compare_views.py --base $(BUILD)/views_eco --eco $(BUILD)/views_crossing \
	    > $(BUILD)/views_crossing/reports/against_base.txt; status=$$?; \
	    cat $(BUILD)/views_crossing/reports/against_base.txt; exit $$status
