# ===================================================================
# bench.mk - testbench runs on the RTL and the four-state check
# ===================================================================

BENCH_DIR    ?= $(BUILD)/tb
BENCH_PERIOD ?= 1.176
BENCH_JOBS   ?= 2
VERILATOR    ?= verilator

BENCH_RUNS   := workload backpressure overflow thresholds core_reset reg_reset \
                lost_eof registers cluster_six equal_peaks one_engine crowded

# RTL files as design.json lists them, else every file in rtl/
BENCH_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL    := $(wildcard rtl/*.sv)
endif

BENCH_MODELS := $(wildcard tb/models/*.sv)
BENCH_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES  := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS)
BENCH_BINARY := $(BENCH_DIR)/obj/Vlusaka_crs_tb

# ===================================================================
# Self-checking runs
# ===================================================================

$(BENCH_BINARY): $(BENCH_FILES) tb/lusaka_crs_tb.sv
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lusaka_crs_tb --Mdir $(BENCH_DIR)/obj -o Vlusaka_crs_tb \
	  $(BENCH_FILES) tb/lusaka_crs_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench bench-build xcheck $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BINARY)

bench: $(BENCH_BINARY)
	tb/run_bench.sh $(BENCH_BINARY) $(BENCH_DIR) $(BENCH_PERIOD) $(BENCH_RUNS)

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	tb/run_bench.sh $(BENCH_BINARY) $(BENCH_DIR) $(BENCH_PERIOD) $*

# ===================================================================
# Four-state check after reset
# ===================================================================

xcheck:
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' +define+LCRS_MACRO_X $(BENCH_FILES) tb/lusaka_crs_xcheck_tb.sv > $(BENCH_DIR)/xcheck.f
	$(SIM_FOUR_STATE) -f $(BENCH_DIR)/xcheck.f --top lusaka_crs_xcheck_tb --seed 1 > $(BENCH_DIR)/xcheck.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/xcheck.log; exit 1; }
	@grep 'XCHECK PASS' $(BENCH_DIR)/xcheck.log || { tail -n 20 $(BENCH_DIR)/xcheck.log; exit 1; }

# ===================================================================
# Engine latency bounds on isolated clusters
# ===================================================================

.PHONY: latency

latency:
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' +define+LCRS_MACRO_X $(BENCH_FILES) tb/lusaka_crs_latency_tb.sv > $(BENCH_DIR)/latency.f
	$(SIM_FOUR_STATE) -f $(BENCH_DIR)/latency.f --top lusaka_crs_latency_tb --seed 1 > $(BENCH_DIR)/latency.log 2>&1 \
	  || { grep -e 'FAIL' -e FIGURE $(BENCH_DIR)/latency.log; tail -n 5 $(BENCH_DIR)/latency.log; exit 1; }
	@grep -e '^FIGURE' $(BENCH_DIR)/latency.log
	@test "$$(tail -n 1 $(BENCH_DIR)/latency.log)" = "LATENCY PASS" || { tail -n 20 $(BENCH_DIR)/latency.log; exit 1; }
