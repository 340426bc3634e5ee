BUILD_DIR ?= build
CPUS ?= 0-3
PIN ?= taskset -c $(CPUS)
SIM ?= poppy

BENCH_DIR := $(BUILD_DIR)/bench
BENCH_RUNS := workload directed directed_cw fullscreen random short_batches errors ring reset_core reset_ring reset_min
BENCH_PERIOD_NS := 0.943
BENCH_SEED ?= 1
BENCH_SECONDS ?= 120

# The clock-gate model is only for these runs: the sign-off brings its own model of every kit cell.
BENCH_SOURCES := -f tb/files.f tb/cells/icg_model.v
BENCH_DEPENDS := tb/files.f tb/cells/icg_model.v $(wildcard tb/*.sv rtl/*.sv macros/*.v)

# reset_min starts from random register values, which each simulator draws its own way
bench_plusargs = +test=$(1) $(if $(filter reset_min,$(1)),+verilator+rand+reset+2 +verilator+seed+7)
poppy_options = +test=$(1) $(if $(filter reset_min,$(1)),--two-state=random:7 --two-state-module binner)

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
  --top-module binner_tb -j 4

# A run passes when its last line of its own is BENCH PASS and nothing failed on the way.
define bench_verdict
	if grep -qE 'BENCH FAIL|%Error|%Fatal|^FATAL' $(2) || \
	   [ "$$(grep -vE '^- |^SIGNOFF |^FIGURE |^\s*$$' $(2) | tail -1)" != "BENCH PASS" ]; then \
	  printf '%-14s FAIL  %s\n' $(1) "$$(grep -m1 -E 'BENCH FAIL|%Error|^FATAL' $(2) | cut -c1-160)"; failed=1; \
	else \
	  printf '%-14s pass  %s\n' $(1) "$$(grep -h '^FIGURE' $(2))"; \
	fi
endef

.PHONY: bench bench-poppy

$(BENCH_DIR)/verilator/bench: $(BENCH_DEPENDS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PIN) verilator $(VERILATOR_FLAGS) --Mdir $(@D) -o bench $(BENCH_SOURCES) > $(@D)/build.log 2>&1 || { grep -m5 '%Error' $(@D)/build.log; exit 1; }

bench: $(BENCH_DIR)/verilator/bench
	@failed=0; \
	$(foreach run,$(BENCH_RUNS), \
	  timeout $(BENCH_SECONDS) $(PIN) $< +verilator+seed+$(BENCH_SEED) $(call bench_plusargs,$(run)) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/verilator/$(run).log 2>&1; \
	  $(call bench_verdict,$(run),$(BENCH_DIR)/verilator/$(run).log);) \
	exit $$failed

bench-poppy: $(BENCH_DEPENDS)
	@mkdir -p $(BENCH_DIR)/poppy
	@failed=0; \
	$(foreach run,$(BENCH_RUNS), \
	  timeout $(BENCH_SECONDS) $(PIN) $(SIM) sim $(BENCH_SOURCES) --top binner_tb --seed $(BENCH_SEED) --threads 4 --build-threads 4 \
	    --cache $(BENCH_DIR)/poppy/cache $(call poppy_options,$(run)) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/poppy/$(run).log 2>&1; \
	  $(call bench_verdict,$(run),$(BENCH_DIR)/poppy/$(run).log);) \
	exit $$failed
