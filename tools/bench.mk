BUILD_DIR ?= build
CPUS ?= 0-3
PIN ?= taskset -c $(CPUS)
SIM ?= poppy

BENCH_DIR := $(BUILD_DIR)/bench
BENCH_RUNS := workload directed directed_cw fullscreen random short_batches backpressure errors ring reset_core reset_ring reset_min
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

.PHONY: bench bench-four-state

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

bench-four-state: $(BENCH_DEPENDS)
	@mkdir -p $(BENCH_DIR)/poppy
	@failed=0; \
	$(foreach run,$(BENCH_RUNS), \
	  timeout $(BENCH_SECONDS) $(PIN) $(SIM) sim $(BENCH_SOURCES) --top binner_tb --seed $(BENCH_SEED) --threads 4 --build-threads 4 \
	    --cache $(BENCH_DIR)/poppy/cache $(call poppy_options,$(run)) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/poppy/$(run).log 2>&1; \
	  $(call bench_verdict,$(run),$(BENCH_DIR)/poppy/$(run).log);) \
	exit $$failed

# four-state run of the top from unknown registers and memories, with both resets at their minimum length:
# from time 0 (power_up), and after a few cycles out of reset (after_run). The AXI master's drain state has
# no reset by design and must reach its end from any value, so in power_up its registers start from random
# two-state values; from unknown ones it stays unknown for good in a four-state run.
FOUR_STATE_DIR := $(BENCH_DIR)/four_state
FOUR_STATE_RUNS := power_up after_run
FOUR_STATE_BAD := tests/cases/four_state_binner_bad.patch
four_state = SIMULATE="timeout $(BENCH_SECONDS) $(PIN) $(SIM) sim --top four_state_check_tb --timescale 1ns/1ps --threads 4 --build-threads 4 \
	$(if $(filter after_run,$(2)),+after_run) \
	$(if $(filter power_up,$(2)),--two-state=random:7 --two-state-module top_axi_master)" \
	scripts/four_state_check $(3) $(FOUR_STATE_DIR)/$(1) > $(FOUR_STATE_DIR)/$(1).log 2>&1

.PHONY: four-state four-state-bad

# $(call four_state_runs,OPTIONS): every run, each judged
define four_state_runs
	@mkdir -p $(FOUR_STATE_DIR)
	@failed=0; \
	$(foreach run,$(FOUR_STATE_RUNS), \
	  if $(call four_state,$(run),$(run),$(1)); then \
	    printf '%-14s pass  %s\n' $(run) "$$(grep -m1 'cycles judged' $(FOUR_STATE_DIR)/$(run).log)"; \
	  else \
	    printf '%-14s FAIL\n' $(run); failed=1; \
	    grep -E '^unknown: |FOUR-STATE FAIL|^FATAL|error' $(FOUR_STATE_DIR)/$(run).log | head -20 | sed 's/^/    /'; \
	  fi;) \
	exit $$failed
endef

four-state:
	$(call four_state_runs)

# the same run on RTL whose axi_awvalid register has lost its reset must fail, and on that output
four-state-bad:
	@mkdir -p $(FOUR_STATE_DIR)
	@if $(call four_state,bad,after_run,--patch $(FOUR_STATE_BAD)); then \
	  echo "the four-state check passed RTL without the reset of axi_awvalid"; exit 1; \
	elif grep -q '^unknown: axi_awvalid ' $(FOUR_STATE_DIR)/bad.log; then \
	  echo "the four-state check rejected RTL without the reset of axi_awvalid:"; \
	  grep -E '^unknown: |FOUR-STATE FAIL' $(FOUR_STATE_DIR)/bad.log | sed 's/^/    /'; \
	else \
	  echo "the four-state check failed on RTL without the reset of axi_awvalid, but not on axi_awvalid:"; \
	  tail -20 $(FOUR_STATE_DIR)/bad.log | sed 's/^/    /'; exit 1; \
	fi

# AXI master alone, ring restart sweep
# AXI_RESTART_RTL can point the run at a patched copy of the master's sources.
AXI_RESTART_DIR := $(BENCH_DIR)/axi_restart
AXI_RESTART_RTL ?= rtl
AXI_RESTART_SOURCES := $(addprefix $(AXI_RESTART_RTL)/,binner_pkg.sv clock_gate.sv top_axi_master.sv) \
  tb/cells/icg_model.v tb/axi_master_restart_tb.sv

.PHONY: axi-restart

$(AXI_RESTART_DIR)/restart: $(AXI_RESTART_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PIN) verilator $(filter-out --top-module binner_tb,$(VERILATOR_FLAGS)) --top-module axi_master_restart_tb \
	  --Mdir $(@D) -o restart $(AXI_RESTART_SOURCES) > $(@D)/build.log 2>&1 || { grep -m5 '%Error' $(@D)/build.log; exit 1; }

# passes only on an exit status of 0 with AXI RESTART PASS as the last line of its own
axi-restart: $(AXI_RESTART_DIR)/restart
	@timeout $(BENCH_SECONDS) $(PIN) $< +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) > $(AXI_RESTART_DIR)/run.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || grep -qE 'FAIL|%Error|%Fatal' $(AXI_RESTART_DIR)/run.log || \
	   [ "$$(grep -vE '^- |^\s*$$' $(AXI_RESTART_DIR)/run.log | tail -1)" != "AXI RESTART PASS" ]; then \
	  grep -E 'FAIL|%Error|%Fatal' $(AXI_RESTART_DIR)/run.log | head -20; \
	  echo "axi-restart FAIL, exit status $$status, log $(AXI_RESTART_DIR)/run.log"; exit 1; \
	fi; \
	echo "axi-restart pass"

# release 1.2: testbench runs on the patched copy that eco/eco.mk makes under build/eco
ECO_COPY := $(BUILD_DIR)/eco
ECO_BENCH_DIR := $(BUILD_DIR)/bench-eco

# Frozen file lists point at the project's own rtl/ and tb/. The copies are read instead, and a list that
# still names rtl/ or tb/ of the root stops the build, so that no run silently tests release 1.1's RTL.
eco_file_list = sed -e 's|^rtl/|$(ECO_COPY)/rtl/|' -e 's|^-y rtl$$|-y $(ECO_COPY)/rtl|' \
	$(if $(filter eco,$(1)),-e 's|^tb/|$(ECO_COPY)/tb/|') $(2) > $(3) && \
	if grep -nE '^(-y +)?rtl\b$(if $(filter eco,$(1)),|^tb/)' $(3); then echo "$(3) still names the frozen sources"; exit 1; fi

# the unchanged testbench of release 1.1 on the patched RTL
$(ECO_BENCH_DIR)/frozen/bench: $(ECO_COPY)/sources.stamp tb/files.f tb/cells/icg_model.v $(wildcard tb/*.sv macros/*.v)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call eco_file_list,frozen,tb/files.f,$(@D)/files.f)
	$(PIN) verilator $(VERILATOR_FLAGS) --Mdir $(@D) -o bench -f $(@D)/files.f tb/cells/icg_model.v > $(@D)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(@D)/build.log; exit 1; }

# the testbench of release 1.2 on the patched RTL
$(ECO_BENCH_DIR)/eco/bench: $(ECO_COPY)/sources.stamp $(wildcard macros/*.v)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call eco_file_list,eco,$(ECO_COPY)/tb/files.f,$(@D)/files.f)
	$(PIN) verilator $(VERILATOR_FLAGS) --Mdir $(@D) -o bench -f $(@D)/files.f $(ECO_COPY)/tb/cells/icg_model.v \
	  > $(@D)/build.log 2>&1 || { grep -m5 '%Error' $(@D)/build.log; exit 1; }

# Bit 3 of CONTROL is cull_front from release 1.2 on, so the ring run of release 1.1 stops where it expects
# a write of bits 31:3 to read back as 0. From release 1.4 on a ring write with lines out is refused, so
# short_batches stops where it moves the ring while batches wait. Each must fail there and nowhere else, and
# every other run must pass.
ECO_FROZEN_MISSES := ring short_batches
ECO_FROZEN_MISS_ring := register 0x10 reads 0x00000008, 0x00000000 was due after a write of bits 31:3 alone
ECO_FROZEN_MISS_short_batches := write of RING_BASE with the intake stopped answered VALUE

define listed_miss_verdict
	reason="$$(grep -m1 -E 'BENCH FAIL|%Error|^FATAL' $(2) | sed -e 's/^BENCH FAIL //' -e 's/ (at [0-9.]* ns)$$//')"; \
	if [ "$$reason" = "$(ECO_FROZEN_MISS_$(1))" ]; then \
	  printf '%-14s miss  listed: %s\n' $(1) "$$reason"; \
	elif [ -z "$$reason" ]; then \
	  printf '%-14s FAIL  did not fail as listed, on: %s\n' $(1) "$(ECO_FROZEN_MISS_$(1))"; failed=1; \
	else \
	  printf '%-14s FAIL  %s\n' $(1) "$$(echo "$$reason" | cut -c1-160)"; failed=1; \
	fi
endef

.PHONY: eco-bench-frozen eco-bench eco-four-state

eco-bench-frozen: $(ECO_BENCH_DIR)/frozen/bench
	@failed=0; \
	$(foreach run,$(BENCH_RUNS), \
	  timeout $(BENCH_SECONDS) $(PIN) $< +verilator+seed+$(BENCH_SEED) $(call bench_plusargs,$(run)) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(<D)/$(run).log 2>&1; \
	  $(if $(filter $(run),$(ECO_FROZEN_MISSES)),$(call listed_miss_verdict,$(run),$(<D)/$(run).log),$(call bench_verdict,$(run),$(<D)/$(run).log));) \
	if [ $$failed = 0 ]; then \
	  echo "release 1.1 testbench on the patched RTL: $(words $(filter-out $(ECO_FROZEN_MISSES),$(BENCH_RUNS))) runs pass, and exactly the listed misses occur ($(ECO_FROZEN_MISSES))"; \
	else \
	  echo "release 1.1 testbench on the patched RTL: FAIL, a run failed or a listed miss did not occur as listed"; \
	fi; \
	exit $$failed

# Runs of release 1.1 that go on with a test of the patched RTL (+then=NAME) after their own; designs/binner_eco.json
# lists the same plusargs for the sign-off.
ECO_THEN_directed := cull_front
ECO_THEN_directed_cw := cull_front_cw
ECO_THEN_ring := control
ECO_THEN_reset_core := drain
ECO_THEN_short_batches := ring_change

# Runs that start with the power-up test of the patched RTL (+first=power_up) from random register values, each with
# its own seed. The sign-off takes at most twelve runs, so the seeds ride on runs of release 1.1. Each of these seeds
# gives stray handshakes at power-up on the RTL before the mend.
ECO_POWER_UP_directed_cw := 11
ECO_POWER_UP_fullscreen := 12
ECO_POWER_UP_errors := 21
ECO_POWER_UP_reset_ring := 23
eco_first = $(if $(ECO_POWER_UP_$(1)),+first=power_up +verilator+rand+reset+2 +verilator+seed+$(ECO_POWER_UP_$(1)))
eco_run_name = $(if $(ECO_POWER_UP_$(1)),power_up/$(ECO_POWER_UP_$(1))+)$(1)$(if $(ECO_THEN_$(1)),+$(ECO_THEN_$(1)))

eco-bench: $(ECO_BENCH_DIR)/eco/bench
	@failed=0; \
	$(foreach run,$(BENCH_RUNS), \
	  timeout $(BENCH_SECONDS) $(PIN) $< +verilator+seed+$(BENCH_SEED) $(call bench_plusargs,$(run)) $(call eco_first,$(run)) \
	    $(if $(ECO_THEN_$(run)),+then=$(ECO_THEN_$(run))) +period_ns=$(BENCH_PERIOD_NS) > $(<D)/$(run).log 2>&1; \
	  $(call bench_verdict,$(call eco_run_name,$(run)),$(<D)/$(run).log);) \
	exit $$failed

# Boxes of 16 columns at columns 0 and 16 in turn keep every bin partition's share at four bins and give every bin
# of the row a raw record, so each batch of 64 carries 64 record words, the most that one row gives. The run fails on
# a batch with any other number. Its figure is the floor of a listed miss, so the target fails under ROWS_FLOOR, and
# at 1,000 until the listing is taken out.
ROWS_FLOOR := 899.0
ROWS_MISS := the floor of one-row boxes with 64 record words in every batch of 64, where the record path keeps one triangle a cycle only up to 57
.PHONY: throughput-rows

throughput-rows: $(ECO_BENCH_DIR)/eco/bench
	@timeout $(BENCH_SECONDS) $(PIN) $< +verilator+seed+$(BENCH_SEED) +test=workload_rows +period_ns=$(BENCH_PERIOD_NS) \
	  > $(<D)/workload_rows.log 2>&1; \
	failed=0; \
	$(call bench_verdict,workload_rows,$(<D)/workload_rows.log) >/dev/null; \
	figure="$$(sed -n 's/^FIGURE triangles_per_kcycle \([0-9.]*\)$$/\1/p' $(<D)/workload_rows.log)"; \
	if [ $$failed = 1 ]; then \
	  printf '%-14s FAIL  %s\n' workload_rows "$$(grep -m1 -E 'BENCH FAIL|%Error|^FATAL' $(<D)/workload_rows.log | cut -c1-160)"; \
	elif [ -z "$$figure" ]; then \
	  printf '%-14s FAIL  no figure in %s\n' workload_rows $(<D)/workload_rows.log; failed=1; \
	elif awk "BEGIN { exit !($$figure < $(ROWS_FLOOR)) }"; then \
	  printf '%-14s FAIL  triangles_per_kcycle %s, under the listed floor of %s\n' workload_rows "$$figure" $(ROWS_FLOOR); failed=1; \
	elif awk "BEGIN { exit !($$figure < 1000) }"; then \
	  printf '%-14s miss  listed: triangles_per_kcycle %s, %s\n' workload_rows "$$figure" "$(ROWS_MISS)"; \
	else \
	  printf '%-14s FAIL  triangles_per_kcycle %s, the listed miss no longer occurs\n' workload_rows "$$figure"; failed=1; \
	fi; \
	grep -h '^record words' $(<D)/workload_rows.log | sed 's/^/    /'; \
	exit $$failed

# Power-up states that a random draw finds only by chance: the AXI master's run register full (full), or all but
# its top bit set with the reset stages in front of the master showing no reset (low). The bench writes these RTL
# registers by name, so it has a build of its own that the sign-off's netlist runs never see. rst_n falls after
# the first clk edge and stays low for 300 cycles.
POWER_UP_FORCED_DIR := $(ECO_BENCH_DIR)/power_up_forced
POWER_UP_FORCED_RUNS := full/11 full/12 full/21 low/11 low/12 low/21
POWER_UP_FALL_PS := 700

$(POWER_UP_FORCED_DIR)/bench: $(ECO_COPY)/sources.stamp $(wildcard macros/*.v)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call eco_file_list,eco,$(ECO_COPY)/tb/files.f,$(@D)/files.f)
	$(PIN) verilator $(filter-out --top-module binner_tb,$(VERILATOR_FLAGS)) --top-module power_up_forced_tb --Mdir $(@D) \
	  -o bench -f $(@D)/files.f $(ECO_COPY)/tb/cells/icg_model.v $(ECO_COPY)/tb/power_up_forced_tb.sv > $(@D)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(@D)/build.log; exit 1; }

.PHONY: power-up-forced

power-up-forced: $(POWER_UP_FORCED_DIR)/bench
	@failed=0; \
	$(foreach run,$(POWER_UP_FORCED_RUNS), \
	  timeout $(BENCH_SECONDS) $(PIN) $< +test=power_up +live_run=$(word 1,$(subst /, ,$(run))) +reset_fall_ps=$(POWER_UP_FALL_PS) \
	    +verilator+rand+reset+2 +verilator+seed+$(word 2,$(subst /, ,$(run))) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(<D)/$(subst /,-,$(run)).log 2>&1; \
	  $(call bench_verdict,power_up/$(run),$(<D)/$(subst /,-,$(run)).log); \
	  grep -h '^power-up' $(<D)/$(subst /,-,$(run)).log | sed 's/^/    /';) \
	exit $$failed

# four-state run of the patched top, as four-state does for release 1.1
eco-four-state: FOUR_STATE_DIR := $(ECO_BENCH_DIR)/four_state
eco-four-state:
	$(call four_state_runs,--patch eco/rtl.patch)
