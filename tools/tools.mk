# ===================================================================
# tools.mk - team tool commands for synthesis, layout, simulation
# ===================================================================

THREADS        ?= 8

SYNTH          := gatesyn
PNR            := laypnr
SIMULATOR      := poppy
EQUIV          := eqcheck

PNR_RUN        := $(PNR) -exit
SIM_FOUR_STATE := $(SIMULATOR) sim

# -------------------------------------------------------------------
# Kit views for synthesis and equivalence (SS corner)
# -------------------------------------------------------------------

KIT_DIR        := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR    := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR    := $(KIT_DIR)/lef

kit_libs        = $(foreach vt,$(1),$(foreach group,$(2),$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# SLVT serves logic only, never flip-flops. It closes the last
# picoseconds at SS and stays a few percent of the cells.
SYNTH_VTS      ?= RVT LVT SLVT
SYNTH_LIBS     := $(call kit_libs,$(filter-out SLVT,$(SYNTH_VTS)),SEQ INVBUF SIMPLE AO OA) \
                  $(call kit_libs,$(filter SLVT,$(SYNTH_VTS)),INVBUF SIMPLE AO OA)
MACRO_LIBS     := $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib
TECH_LEF       := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# -------------------------------------------------------------------
# Synthesis
# -------------------------------------------------------------------

DESIGN_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SYNTH_TOP      ?= lusaka_crs
SYNTH_RTL      ?= $(or $(DESIGN_RTL),$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SYNTH_SDC      ?= constraints/lusaka_crs_func.sdc
SYNTH_PARAMS   ?=
SYNTH_UNITS    ?= lcrs_ingress lcrs_roi lcrs_match lcrs_xbar lcrs_engine lcrs_recq
SYNTH_DIR      ?= $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_REF      := $(SYNTH_DIR)/$(SYNTH_TOP)_ref.v

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_REF)

$(SYNTH_NETLIST): $(SYNTH_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk $(UPDATE_KIT_FILES)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP='$(SYNTH_TOP)' SYNTH_DIR='$(SYNTH_DIR)' SYNTH_RTL='$(SYNTH_RTL)' \
	SYNTH_SDC='$(SYNTH_SDC)' SYNTH_PARAMS='$(SYNTH_PARAMS)' SYNTH_UNITS='$(SYNTH_UNITS)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_CELL_LEFS='$(CELL_LEFS)' SYNTH_RC='$(UPDATE_KIT_DIR)/setRC.tcl' \
	SYNTH_BANNED='$(UPDATE_KIT_DIR)/banned_cells.txt' \
	THREADS='$(THREADS)' $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/synth_units.txt

# Reference for equivalence: the RTL as word-level cells, without the
# scan outputs, which the layout rewires
$(SYNTH_REF): $(SYNTH_RTL)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
	    $(addprefix -G ,$(SYNTH_PARAMS)) --remove-port scan_out \
	    --findings $(SYNTH_DIR)/$(SYNTH_TOP)_ref.found -o $@ $(SYNTH_RTL)

# -------------------------------------------------------------------
# Equivalence: make equiv NETLIST=file
# -------------------------------------------------------------------

NETLIST        ?= $(SYNTH_NETLIST)
EQUIV_DIR      ?= $(SYNTH_DIR)/equiv/$(basename $(notdir $(NETLIST)))
EQUIV_WALL_S   ?= 3600
EQUIV_LIBS     := $(call kit_libs,RVT LVT SLVT,SEQ INVBUF SIMPLE AO OA) $(MACRO_LIBS)

.PHONY: equiv
equiv: $(SYNTH_REF)
	python3 tools/equiv_job.py --netlist $(NETLIST) --top $(SYNTH_TOP) \
	    --reference $(SYNTH_REF) --stages $(SYNTH_DIR)/stages --libs $(EQUIV_LIBS) \
	    --clocks clk reg_clk --hold scan_en=0 --remove scan_out \
	    --ignore TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL \
	    --threads $(THREADS) --wall $(EQUIV_WALL_S) --folder $(EQUIV_DIR)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml
