# ===================================================================
# lockstep.mk - release 2.1 and the working tree run side by side
# ===================================================================

# Release 2.1 is release 2.0's rtl/ with that release's eco/rtl.patch
# applied, both taken from its commit
RELEASE_2_1      ?= 1449e0a7f202dc75e00d388ec042d895c769e228

LOCKSTEP_DIR     ?= $(BUILD)/lockstep
LOCKSTEP_JOBS    ?= 4
LOCKSTEP_WORK    ?= $(LOCKSTEP_DIR)/main
# Folder with the new copy's rtl/ and design.json
LOCKSTEP_SOURCE  ?= .
# Patch applied to the new copy before its modules are renamed
LOCKSTEP_PATCH   ?=
LOCKSTEP_PLANTED := tests/cases/lockstep/enable_delayed.patch
# The thresholds run is left out: in two of its cases a THRESH write
# meets a frame's first word waiting in the hit input buffer, where
# release 2.1 gives the frame the new thresholds and rtl/ the old
LOCKSTEP_RUNS    ?= $(filter-out thresholds,$(BENCH_RUNS))

LOCKSTEP_RELEASE  = $(LOCKSTEP_WORK)/release_2_1
LOCKSTEP_BINARY   = $(LOCKSTEP_WORK)/obj/Vlusaka_crs_tb
LOCKSTEP_LOGS     = $(LOCKSTEP_WORK)/logs
LOCKSTEP_FILES   := lockstep/lcrs_lockstep.sv lockstep/lcrs_activity.sv

.PHONY: lockstep lockstep-build lockstep-same lockstep-planted activity

# ===================================================================
# Build
# ===================================================================

# Both copies start from zeros (--x-initial 0), so that they agree
# before reset. X behaviour after reset is the four-state check's job,
# not this run's.
#
# The C++ compile at -O1 takes two thirds of the time it takes at the
# default -Os, and the runs are no slower. A port of the top that the
# shim leaves open fails the build.
lockstep-build:
	@mkdir -p $(LOCKSTEP_WORK)
	rm -rf $(LOCKSTEP_RELEASE)
	mkdir -p $(LOCKSTEP_RELEASE)
	git archive $(RELEASE_2_1) rtl eco/rtl.patch design.json | tar -x -C $(LOCKSTEP_RELEASE)
	patch -p1 -s --batch -d $(LOCKSTEP_RELEASE) < $(LOCKSTEP_RELEASE)/eco/rtl.patch
	python3 lockstep/lockstep_copy.py $(LOCKSTEP_RELEASE) ref_ $(LOCKSTEP_WORK)/ref
	python3 lockstep/lockstep_copy.py $(LOCKSTEP_SOURCE) new_ $(LOCKSTEP_WORK)/new \
	  $(if $(LOCKSTEP_PATCH),--patch $(LOCKSTEP_PATCH))
	$(VERILATOR) --binary --timing -j $(LOCKSTEP_JOBS) --x-initial 0 -Wno-fatal -Wno-lint -Wno-style \
	  -Wwarn-PINMISSING -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  --top-module lusaka_crs_tb --Mdir $(LOCKSTEP_WORK)/obj -o Vlusaka_crs_tb \
	  -f $(LOCKSTEP_WORK)/ref/files.f -f $(LOCKSTEP_WORK)/new/files.f $(BENCH_MODELS) $(BENCH_CELLS) \
	  $(LOCKSTEP_FILES) tb/lusaka_crs_tb.sv > $(LOCKSTEP_WORK)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(LOCKSTEP_WORK)/build.log; exit 1; }
	@! grep -A 1 'PINMISSING: lockstep/' $(LOCKSTEP_WORK)/build.log

# ===================================================================
# Runs
# ===================================================================

# Every bench run on both copies. A run fails on the bench's own checks
# or on the first port that differs.
lockstep: lockstep-build
	lockstep/run_lockstep.sh $(LOCKSTEP_BINARY) $(LOCKSTEP_LOGS) $(BENCH_PERIOD) $(LOCKSTEP_JOBS) $(LOCKSTEP_RUNS)

# New copy taken from release 2.1 itself, which must pass
lockstep-same:
	@$(MAKE) --no-print-directory lockstep LOCKSTEP_WORK=$(LOCKSTEP_DIR)/same \
	  LOCKSTEP_SOURCE=$(LOCKSTEP_DIR)/same/release_2_1 LOCKSTEP_PATCH=

# The planted fault must be found
lockstep-planted:
	@test -f $(LOCKSTEP_PLANTED) || { echo "lockstep-planted: $(LOCKSTEP_PLANTED) missing"; exit 1; }
	@$(MAKE) --no-print-directory lockstep-build LOCKSTEP_WORK=$(LOCKSTEP_DIR)/planted \
	  LOCKSTEP_PATCH=$(LOCKSTEP_PLANTED)
	@lockstep/run_lockstep.sh $(LOCKSTEP_DIR)/planted/obj/Vlusaka_crs_tb $(LOCKSTEP_DIR)/planted/logs \
	  $(BENCH_PERIOD) $(LOCKSTEP_JOBS) $(LOCKSTEP_RUNS) || true
	@found=$$(grep -l '^LOCKSTEP FAIL' $(LOCKSTEP_DIR)/planted/logs/*.log | wc -l); \
	if [ "$$found" -gt 0 ]; then \
	  echo "lockstep-planted: planted fault found in $$found of $(words $(LOCKSTEP_RUNS)) runs"; \
	else \
	  echo "lockstep-planted: planted fault NOT found"; exit 1; \
	fi

# ===================================================================
# Register activity of release 2.1
# ===================================================================

# Workload run on the build whose two copies are both release 2.1, so
# that the working tree cannot stop it early
activity:
	@$(MAKE) --no-print-directory lockstep-build LOCKSTEP_WORK=$(LOCKSTEP_DIR)/same \
	  LOCKSTEP_SOURCE=$(LOCKSTEP_DIR)/same/release_2_1 LOCKSTEP_PATCH=
	@rm -f $(LOCKSTEP_DIR)/activity.txt
	@$(LOCKSTEP_DIR)/same/obj/Vlusaka_crs_tb +test=workload +period_ns=$(BENCH_PERIOD) \
	  +activity=$(LOCKSTEP_DIR)/activity.txt > $(LOCKSTEP_DIR)/activity.log 2>&1 \
	  || { tail -n 20 $(LOCKSTEP_DIR)/activity.log; exit 1; }
	@grep -q '^BENCH PASS' $(LOCKSTEP_DIR)/activity.log \
	  && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^LOCKSTEP FAIL' $(LOCKSTEP_DIR)/activity.log \
	  || { tail -n 20 $(LOCKSTEP_DIR)/activity.log; exit 1; }
	@cat $(LOCKSTEP_DIR)/activity.txt
