# ===================================================================
# checks.mk - scan shift simulation and layout figures
# ===================================================================

BUILD          ?= build
FLOW_DIR       ?= $(BUILD)/flow
VERILATOR      ?= verilator
PYTHON         ?= python3

# -------------------------------------------------------------------
# Scan shift: make scan-shift NETLIST=file
# -------------------------------------------------------------------
SCAN_NETLIST   ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(FLOW_DIR)/scan_stitch.v)
SCAN_PLAN      ?= $(firstword $(wildcard $(dir $(SCAN_NETLIST))scan_chains.txt) $(FLOW_DIR)/scan_chains.txt)
SCAN_DIR       ?= $(BUILD)/scan/$(basename $(notdir $(SCAN_NETLIST)))
SCAN_JOBS      ?= 4
SCAN_SEED      ?= 1

SCAN_KIT_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_CELLS := $(notdir $(wildcard $(SCAN_KIT_DIR)/asap7sc7p5t_*.v)) empty.v
SCAN_CELL_DIR  := $(BUILD)/scan/cells
SCAN_CELLS     := $(foreach vt,R L SL,$(addprefix $(SCAN_CELL_DIR)/$(vt)/,$(SCAN_KIT_CELLS)))
SCAN_MODELS    := $(wildcard tb/models/*.sv)
SCAN_BINARY    := $(SCAN_DIR)/obj/Vlusaka_crs_scan_tb

# Run-time copies of the kit's cell models, one set for each Vt. The
# timing sections are dropped and their delayed pins become the pins
# themselves. Each sequential table becomes a module of kit_state.sv,
# because the simulator lets values race through the tables.
SCAN_CELL_EDITS := -e '/\/\/ Timing/,/endspecify/d' -e '/^\s*altos_\w*_err (/d' -e 's/delayed_//g' \
                   -e 's/^\(\s*\)altos_\(dff\|dff_sr_0\|latch\) (/\1kit_\2 state (/'

define scan_cell_copy
$(SCAN_CELL_DIR)/$(1)/%.v: $(SCAN_KIT_DIR)/%.v
	@mkdir -p $$(@D)
	@sed $(SCAN_CELL_EDITS) -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' $$< > $$@
	@! grep -nE '^\s*altos_\w+ \(' $$@ || { echo "SCAN FAIL: sequential table left in $$@"; rm $$@; exit 1; }
endef
$(foreach vt,R L SL,$(eval $(call scan_cell_copy,$(vt))))

# Netlists of one name from different folders share a build folder, so
# the stamp holds the paths and checksums of the inputs
$(SCAN_DIR)/inputs.md5: SCAN_FORCE
	@mkdir -p $(SCAN_DIR)
	@md5sum $(SCAN_NETLIST) $(SCAN_PLAN) tb/scan_chains.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Chains traced in the netlist and held to the stitching plan, and the
# cone of the scan path, clocks and scan_en that the testbench runs
$(SCAN_DIR)/chains.args: $(SCAN_DIR)/inputs.md5 $(SCAN_CELLS) $(SCAN_MODELS)
	@rm -f $@
	@$(PYTHON) tb/scan_chains.py $(SCAN_NETLIST) --plan $(SCAN_PLAN) --plusargs $@ \
	    --reduced $(SCAN_DIR)/netlist.v --models $(SCAN_CELLS) $(SCAN_MODELS)

# The C++ is compiled without optimization, which takes a tenth of the
# time, and the flush still runs in under a second
$(SCAN_BINARY): $(SCAN_DIR)/chains.args tb/lusaka_crs_scan_tb.sv tb/kit_state.sv
	@echo "simulator build: $(SCAN_BINARY)"
	@$(VERILATOR) --binary --timing -j $(SCAN_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	  --top-module lusaka_crs_scan_tb --Mdir $(SCAN_DIR)/obj -o Vlusaka_crs_scan_tb \
	  $(SCAN_DIR)/netlist.v $(SCAN_MODELS) $(SCAN_CELLS) tb/kit_state.sv tb/lusaka_crs_scan_tb.sv \
	  > $(SCAN_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(SCAN_DIR)/build.log; exit 1; }

.PHONY: scan-shift SCAN_FORCE
scan-shift: $(SCAN_BINARY)
	@$(SCAN_BINARY) $$(cat $(SCAN_DIR)/chains.args) +seed=$(SCAN_SEED) +verilator+rand+reset+2 \
	    +verilator+seed+$(SCAN_SEED) > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	  grep -v '^- ' $(SCAN_DIR)/shift.log; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(SCAN_DIR)/shift.log | tail -n 1 | cut -c1-10)" != "SCAN PASS:" ]; then \
	    echo "SCAN FAIL: $(SCAN_NETLIST) (log in $(SCAN_DIR)/shift.log)"; exit 1; fi

SCAN_FORCE:

# -------------------------------------------------------------------
# Layout figures: make check-layout DEF=file
# -------------------------------------------------------------------
LAYOUT_DEF          ?= $(if $(filter command line,$(origin DEF)),$(DEF),$(FLOW_DIR)/scan_stitch.def)
LAYOUT_LEF_DIR      := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS         := $(LAYOUT_LEF_DIR)/asap7_tech_1x_201209.lef \
                       $(foreach vt,R L SL,$(LAYOUT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                       $(LAYOUT_LEF_DIR)/fakeram_256x128.lef $(LAYOUT_LEF_DIR)/fakeram7_256x32.lef
LAYOUT_CELLS_PLAN   ?= 50000
LAYOUT_CELLS_MAX    ?= 100000
LAYOUT_SLVT_MAX_PCT ?= 32
LAYOUT_UTILIZATION  ?= 52
LAYOUT_ASPECT       ?= 1.6

.PHONY: check-layout
check-layout:
	@$(PYTHON) flow/check_layout.py $(LAYOUT_DEF) --lef $(LAYOUT_LEFS) \
	    --cells-plan $(LAYOUT_CELLS_PLAN) --cells-max $(LAYOUT_CELLS_MAX) --slvt-max-pct $(LAYOUT_SLVT_MAX_PCT) \
	    --utilization-pct $(LAYOUT_UTILIZATION) --aspect $(LAYOUT_ASPECT)
