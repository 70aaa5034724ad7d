# ===================================================================
# views.mk - hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC
# ===================================================================

VIEW_DIR    ?= $(BUILD)/views
VIEW_DEF    ?= $(FLOW_DIR)/final.def
VIEW_GDS    ?= $(FLOW_DIR)/final.gds
VIEW_KIT_DIR ?=
VIEW_SDCS   := $(wildcard constraints/*.sdc)

# The timing models are written from a copy of the constraints without
# the input driving cell. The model would otherwise count that cell into
# every arc from an input, and the top level adds its own driver.
$(VIEW_DIR)/sdc/lusaka_crs_func.sdc: $(VIEW_SDCS)
	@mkdir -p $(VIEW_DIR)/sdc
	for file in $(VIEW_SDCS); do \
	  sed '/^set_driving_cell/d' $$file > $(VIEW_DIR)/sdc/$$(basename $$file); \
	done
	@test $$(grep -c '^set_driving_cell' $(VIEW_DIR)/sdc/*.sdc | awk -F: '{s += $$2} END {print s}') -eq 0

$(VIEW_DIR)/lusaka_crs_SS.lib: $(VIEW_DEF) $(VIEW_DIR)/sdc/lusaka_crs_func.sdc flow/views.tcl $(BACKEND_COMMON)
	VIEW_CORNER=slow VIEW_KIT_DIR=$(VIEW_KIT_DIR) VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_DEF=$(abspath $(VIEW_DEF)) \
	    $(FLOW_ENV) $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/views_SS.log 2>&1 \
	    || { grep -v '^read ' $(VIEW_DIR)/views_SS.log | tail -20; exit 1; }
	@for file in lusaka_crs_SS.lib lusaka_crs_blocked.lef lusaka_crs.v lusaka_crs.spef; do \
	  test -s $(VIEW_DIR)/$$file || { echo "$(VIEW_DIR)/$$file is missing"; exit 1; }; done
	$(PYTHON_EXE) flow/abstract_tracks.py --lef $(VIEW_DIR)/lusaka_crs_blocked.lef --def $(VIEW_DEF) \
	    --tech-lef $(TECH_LEF) --layer M7 --out $(VIEW_DIR)/lusaka_crs.lef

$(VIEW_DIR)/lusaka_crs_FF.lib: $(VIEW_DEF) $(VIEW_DIR)/sdc/lusaka_crs_func.sdc flow/views.tcl $(BACKEND_COMMON)
	VIEW_CORNER=fast VIEW_KIT_DIR=$(VIEW_KIT_DIR) VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_DEF=$(abspath $(VIEW_DEF)) \
	    $(FLOW_ENV) $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/views_FF.log 2>&1 \
	    || { grep -v '^read ' $(VIEW_DIR)/views_FF.log | tail -20; exit 1; }
	@test -s $@ || { echo "$@ is missing"; exit 1; }

# The delivered constraints are the committed ones, driving cell included
$(VIEW_DIR)/lusaka_crs.gds: $(VIEW_GDS) $(VIEW_SDCS)
	@mkdir -p $(VIEW_DIR)/constraints
	cp $(VIEW_SDCS) $(VIEW_DIR)/constraints/
	cp $(VIEW_GDS) $@

.PHONY: views
views: $(VIEW_DIR)/lusaka_crs_SS.lib $(VIEW_DIR)/lusaka_crs_FF.lib $(VIEW_DIR)/lusaka_crs.gds
	@ls -l $(VIEW_DIR) | grep -v '^total'
