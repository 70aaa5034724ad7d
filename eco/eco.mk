# ===================================================================
# eco.mk - kit update: derived kit, ECO stage, GDS and checks
# ===================================================================

UPDATE_KIT_DIR   ?= $(BUILD)/kit
ECO_DIR          ?= $(BUILD)/eco
ECO_FROM_STAGE   ?= repair
ECO_CONFIG       := signoff/lusaka_crs_eco.toml
UPDATE_KIT_FILES := $(UPDATE_KIT_DIR)/banned_cells.txt $(UPDATE_KIT_DIR)/rcx_patterns.rules \
                    $(UPDATE_KIT_DIR)/setRC.tcl

# -------------------------------------------------------------------
# Updated kit, derived from the installed one
# -------------------------------------------------------------------
$(UPDATE_KIT_FILES) &: eco/derive_kit.py
	$(PYTHON_EXE) eco/derive_kit.py --platform $(FLOW_PLATFORM) --out $(UPDATE_KIT_DIR)

# -------------------------------------------------------------------
# ECO stage on the frozen database
# -------------------------------------------------------------------
kit_update_inputs := eco/kit_update.tcl $(UPDATE_KIT_FILES) $(FLOW_DIR)/$(ECO_FROM_STAGE).odb \
                     $(BACKEND_COMMON) $(FLOW_COMMON) $(FLOW_SDC_FILES)

# Rerun when the content of an input changes, as the flow's stages do
$(ECO_DIR)/kit_update.md5: $(kit_update_inputs) FORCE
	@mkdir -p $(ECO_DIR)
	@md5sum $(kit_update_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/kit_update.odb: $(ECO_DIR)/kit_update.md5
	UPDATE_KIT_DIR=$(abspath $(UPDATE_KIT_DIR)) ECO_BUILD=$(abspath $(ECO_DIR)) ECO_START=$(ECO_FROM_STAGE) \
	    $(FLOW_ENV) $(PNR_RUN) eco/kit_update.tcl > $(ECO_DIR)/kit_update.log 2>&1 \
	    || { grep -v '^read ' $(ECO_DIR)/kit_update.log | tail -20; exit 1; }
	@grep -h 'done in' $(ECO_DIR)/kit_update.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/kit_update.odb
	@test -s $@ || { echo "$@ is missing, rerun the ECO stage"; exit 1; }

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $< --platform $(FLOW_PLATFORM) --top lusaka_crs \
	    --lef $(BACKEND_LEFS) --gds $(BACKEND_GDS) --out $@ > $(ECO_DIR)/merge_gds.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/merge_gds.log; exit 1; }
	@cat $(ECO_DIR)/merge_gds.log

$(ECO_DIR)/routed.png: $(ECO_DIR)/final.def flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$(abspath $@) \
	    $(FLOW_ENV) $(OPENROAD) -no_splash -gui flow/picture_routed.tcl > $(ECO_DIR)/picture_routed.log 2>&1
	@test -s $@ || { tail -5 $(ECO_DIR)/picture_routed.log; exit 1; }

# -------------------------------------------------------------------
# Checks against the frozen layout
# -------------------------------------------------------------------
.PHONY: eco eco-check eco-views eco-signoff

eco-check: $(ECO_DIR)/final.def $(FLOW_DIR)/final.def $(UPDATE_KIT_DIR)/banned_cells.txt
	$(PYTHON_EXE) eco/check_frozen.py --frozen $(FLOW_DIR)/final.def --eco $(ECO_DIR)/final.def \
	    --banned $(UPDATE_KIT_DIR)/banned_cells.txt --macros fakeram_256x128 fakeram7_256x32
	$(PYTHON_EXE) flow/check_reservation.py --def $(ECO_DIR)/final.def --settings flow/settings.tcl --lef $(TECH_LEF)

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/routed.png
	@$(MAKE) --no-print-directory eco-check

# Views of the ECO database, timed with the updated kit
eco-views: $(ECO_DIR)/final.gds $(UPDATE_KIT_FILES)
	$(MAKE) --no-print-directory views VIEW_DIR=$(BUILD)/views_eco VIEW_DEF=$(ECO_DIR)/final.def \
	    VIEW_GDS=$(ECO_DIR)/final.gds VIEW_KIT_DIR=$(abspath $(UPDATE_KIT_DIR))

eco-signoff: eco
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS)
