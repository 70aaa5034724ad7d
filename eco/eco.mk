# ===================================================================
# eco.mk - register-port reset ECO on release 2.0, release 2.1
# ===================================================================

ECO_DIR     ?= $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_CONFIG  := signoff/lusaka_crs_1g_reset.toml
ECO_DESIGN  := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ECO_BENCH   := $(ECO_SRC)/tb/lusaka_crs_tb.sv
ECO_ENV     := $(subst FLOW_BUILD=$(FLOW_DIR),FLOW_BUILD=$(ECO_DIR),$(FLOW_ENV)) \
               ECO_BASE_DB=$(FLOW_DIR)/eco.odb ECO_BASE_MD5=eco/base.md5
ECO_HELD    := M4,M5,M6,M7,M8,M9,Pad,V3,V4,V5,V6,V7,V8,V9

# -------------------------------------------------------------------
# Patched copy of the RTL and the bench
# -------------------------------------------------------------------

# rtl/ and tb/ stay release 2.0's. The copy takes the RTL fix and the
# extended reg_reset run.
$(ECO_SRC)/patched: $(wildcard rtl/*.sv) tb/lusaka_crs_tb.sv $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp rtl/*.sv $(ECO_SRC)/rtl/
	cp tb/lusaka_crs_tb.sv $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO_RTL) $(ECO_BENCH): $(ECO_SRC)/patched

.PHONY: eco-src eco-synth eco-bench eco-xcheck eco-latency eco-base

eco-src: $(ECO_SRC)/patched

# Reference of the equivalence checks: the patched RTL through the same
# synthesis script and settings
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth SYNTH_RTL='$(ECO_RTL)' SYNTH_DIR=$(ECO_DIR)/synth

# The twelve runs on the patched copy, reg_reset with the window sweep
ECO_BENCH_DIR    := $(ECO_DIR)/tb
ECO_BENCH_BINARY := $(ECO_BENCH_DIR)/obj/Vlusaka_crs_tb

$(ECO_BENCH_BINARY): $(ECO_SRC)/patched $(BENCH_MODELS)
	@mkdir -p $(ECO_BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lusaka_crs_tb --Mdir $(ECO_BENCH_DIR)/obj -o Vlusaka_crs_tb \
	  $(ECO_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(ECO_BENCH) > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(ECO_BENCH_DIR)/build.log; exit 1; }

eco-bench: $(ECO_BENCH_BINARY)
	tb/run_bench.sh $(ECO_BENCH_BINARY) $(ECO_BENCH_DIR) $(BENCH_PERIOD) $(BENCH_RUNS)

eco-xcheck eco-latency: eco-%: eco-src
	@$(MAKE) --no-print-directory $* BENCH_RTL='$(ECO_RTL)' BENCH_DIR=$(ECO_BENCH_DIR)

# -------------------------------------------------------------------
# Base: release 2.0's routed layout, as signed off in run 017
# -------------------------------------------------------------------
eco-base: $(FLOW_DIR)/final.def
	@grep -v '^#' eco/base.md5 | md5sum --check --strict - \
	    || { echo "FAIL the rebuilt layout is not release 2.0's (THREADS=$(THREADS))"; exit 1; }

# -------------------------------------------------------------------
# ECO stages
# -------------------------------------------------------------------

# Each stage reruns when the checksums of its inputs change
define eco_stamp
$(ECO_DIR)/$(1).md5: $(2) FORCE
	@mkdir -p $(ECO_DIR)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco_stamp,connect,eco/connect.tcl eco/base.md5 $(FLOW_DIR)/final.def $(FLOW_COMMON)))
$(eval $(call eco_stamp,route,eco/route.tcl eco/route_def.py $(ECO_DIR)/connect.def $(FLOW_COMMON)))
$(eval $(call eco_stamp,final,eco/finish.tcl eco/route_def.py $(ECO_DIR)/hold_routed.def $(FLOW_COMMON)))

# Connection changes on the base database
$(ECO_DIR)/connect.def: $(ECO_DIR)/connect.md5
	@$(MAKE) --no-print-directory eco-base
	$(ECO_ENV) $(PNR_RUN) eco/connect.tcl > $(ECO_DIR)/connect.log 2>&1 \
	    || { grep -v '^read ' $(ECO_DIR)/connect.log | tail -20; exit 1; }
	@cat $(ECO_DIR)/reports/connect.txt

# Route of the changed nets with every other net held as fixed shapes
$(ECO_DIR)/hold_routed.def: $(ECO_DIR)/route.md5
	$(PYTHON_EXE) eco/route_def.py hold --full $(ECO_DIR)/connect.def --nets $(ECO_DIR)/eco_nets.txt \
	    --lef $(TECH_LEF) --out $(ECO_DIR)/hold.def
	$(ECO_ENV) $(PNR_RUN) eco/route.tcl > $(ECO_DIR)/route.log 2>&1 \
	    || { grep -v '^read ' $(ECO_DIR)/route.log | tail -20; exit 1; }
	@grep -h 'router violations' $(ECO_DIR)/route.log

# The new wiring spliced into the full DEF, checked and written out
$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.md5
	$(PYTHON_EXE) eco/route_def.py splice --full $(ECO_DIR)/connect.def --routed $(ECO_DIR)/hold_routed.def \
	    --nets $(ECO_DIR)/eco_nets.txt --out $(ECO_DIR)/routed.def
	$(ECO_ENV) $(PNR_RUN) eco/finish.tcl > $(ECO_DIR)/finish.log 2>&1 \
	    || { grep -v '^read ' $(ECO_DIR)/finish.log | tail -20; exit 1; }
	@grep -h -e 'rule violations' -e 'done in' $(ECO_DIR)/finish.log

# What changed against release 2.0: connections, nets and layers
$(ECO_DIR)/reports/against_base.txt: $(ECO_DIR)/final.def eco/route_def.py
	$(PYTHON_EXE) eco/route_def.py compare --base $(FLOW_DIR)/final.def --eco $(ECO_DIR)/final.def \
	    --plan $(ECO_DIR)/removed_pins.txt --lef $(TECH_LEF) --held $(ECO_HELD) > $@.new; \
	    status=$$?; cat $@.new; mv $@.new $@; exit $$status

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $< --platform $(FLOW_PLATFORM) --top lusaka_crs \
	    --lef $(BACKEND_LEFS) --gds $(BACKEND_GDS) --out $@ > $(ECO_DIR)/merge_gds.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/merge_gds.log; exit 1; }
	@cat $(ECO_DIR)/merge_gds.log

# Slack of the ECO layout in both modes, with the paths through the
# changed gate
.PHONY: eco-timing
eco-timing: $(ECO_DIR)/final.def
	@for mode in func shift; do \
	  $(subst SDC_FILE=$(FLOW_SDC),SDC_FILE=constraints/lusaka_crs_$$mode.sdc,$(ECO_ENV)) \
	    ECO_HOLD_SELECT=$$(cat $(ECO_DIR)/hold_select.txt) \
	    $(PNR_RUN) eco/timing.tcl > $(ECO_DIR)/timing_$$mode.log 2>&1 \
	    || { grep -v '^read ' $(ECO_DIR)/timing_$$mode.log | tail -20; exit 1; }; \
	  cat $(ECO_DIR)/reports/timing_lusaka_crs_$$mode.txt; \
	done

# Whole layout with the ECO's nets marked, and a close view of them
$(ECO_DIR)/routed.png: $(ECO_DIR)/final.def eco/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$(abspath $@) \
	    PICTURE_NETS="$$(cat $(ECO_DIR)/eco_nets.txt)" \
	    $(ECO_ENV) $(OPENROAD) -no_splash -gui eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1
	@test -s $@ || { tail -5 $(ECO_DIR)/picture.log; exit 1; }

.PHONY: eco eco-signoff eco-views eco-views-compare
eco: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/against_base.txt $(ECO_DIR)/routed.png
	@$(MAKE) --no-print-directory eco-synth
	@$(MAKE) --no-print-directory route-check-eco
	@$(MAKE) --no-print-directory eco-timing

.PHONY: route-check-eco
route-check-eco: $(ECO_DIR)/final.def
	$(PYTHON_EXE) flow/check_reservation.py --def $< --settings flow/settings.tcl --lef $(TECH_LEF)

eco-signoff: eco
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# -------------------------------------------------------------------
# Views of release 2.1, compared with release 2.0's
# -------------------------------------------------------------------
ECO_VIEW_DIR ?= $(BUILD)/views_reset

eco-views: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory views VIEW_DIR=$(ECO_VIEW_DIR) VIEW_DEF=$(ECO_DIR)/final.def \
	    VIEW_GDS=$(ECO_DIR)/final.gds

eco-views-compare:
	@mkdir -p $(ECO_VIEW_DIR)/reports
	@$(PYTHON_EXE) flow/compare_views.py --base $(VIEW_DIR) --new $(ECO_VIEW_DIR) \
	    > $(ECO_VIEW_DIR)/reports/against_release_2_0.txt; status=$$?; \
	    cat $(ECO_VIEW_DIR)/reports/against_release_2_0.txt; exit $$status
