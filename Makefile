THREADS ?= 4
BUILD_DIR := build
ABSTRACT_FROM ?= 9_route
# DIRTY_ROUTE=1 lets the top's global and detailed route go on past overflow and router violations,
# for a first pass whose misses are to be counted; its stages hash apart from clean ones
DIRTY_ROUTE ?= 0
# M7_STRAP_SHIFT=0.128 moves the top's M7 straps two tracks east, for a stability run in a checkout of its own
M7_STRAP_SHIFT ?=
export THREADS DIRTY_ROUTE M7_STRAP_SHIFT
.DEFAULT_GOAL := all

include tools/tools.mk
# the kit's path, which the layout stages read, is set in the tools include
export FLOW_HOME
include tools/bench.mk
include macros/views.mk

ifndef pnr_stage
$(error tools/tools.mk gives no pnr_stage command for the layout scripts)
endif

# build/ may be a link whose target does not exist yet
$(shell mkdir -p "$$(readlink -m $(BUILD_DIR))")

PARTITIONS := bin_partition setup_partition-base setup_partition-strip
TOPS := binner-base binner-strip
DESIGNS := $(PARTITIONS) $(TOPS)
CORNERS := ss tt ff
STAGES := floorplan pdn scan gpl stitch place abstract picture check

level = $(call level_of,$1)
variant = $(call variant_of,$1)

COMMON := flow/common.tcl flow/read_constraints.tcl
LAYOUT_VIEWS := $(sort $(wildcard macros/*.lef macros/*.lib))

.PHONY: all partitions tops ci-flow FORCE $(DESIGNS) $(foreach stage,$(STAGES),$(addsuffix -$(stage),$(DESIGNS)))

all: $(TOPS)
partitions: $(PARTITIONS)
tops: $(TOPS)

# A stage's .hash file takes a new date only when the content of the stage's inputs
# (or the command that runs it) changes, so touching a file does not redo a stage.
define record_inputs
	@mkdir -p $(@D)
	@{ echo '$(PNR) threads $(THREADS)$(if $(and $(filter 1,$(DIRTY_ROUTE)),$(findstring binner,$@)), dirty route)$(if \
	  $(M7_STRAP_SHIFT), M7 straps $(M7_STRAP_SHIFT) um east)'; \
	  sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

abstract_views = $(BUILD_DIR)/$1/abstract/$(call level,$1).lef \
  $(foreach corner,$(CORNERS),$(BUILD_DIR)/$1/abstract/$(call level,$1)_$(corner).lib)

# partitions that a top reads as macros
top_abstracts = $(call abstract_views,bin_partition) $(call abstract_views,setup_partition-$(call variant,$1))

# $(call layout_rules,DESIGN)
define layout_rules
$(BUILD_DIR)/$1/2_floorplan.hash: $(BUILD_DIR)/$1/1_synth.v $(BUILD_DIR)/$1/1_synth.sdc flow/floorplan.tcl \
    $(COMMON) $(LAYOUT_VIEWS) $(if $(filter binner,$(call level,$1)),$(call top_abstracts,$1)) FORCE
	$$(record_inputs)
$(BUILD_DIR)/$1/2_floorplan.odb: $(BUILD_DIR)/$1/2_floorplan.hash
	$$(call pnr_stage,floorplan,$1)

$(BUILD_DIR)/$1/3_pdn.hash: $(BUILD_DIR)/$1/2_floorplan.odb flow/pdn.tcl $(COMMON) FORCE
	$$(record_inputs)
$(BUILD_DIR)/$1/3_pdn.odb: $(BUILD_DIR)/$1/3_pdn.hash
	$$(call pnr_stage,pdn,$1)

$(BUILD_DIR)/$1/4_scan.hash: $(BUILD_DIR)/$1/3_pdn.odb flow/scan_insert.tcl $(COMMON) FORCE
	$$(record_inputs)
$(BUILD_DIR)/$1/4_scan.odb: $(BUILD_DIR)/$1/4_scan.hash
	$$(call pnr_stage,scan_insert,$1)

$(BUILD_DIR)/$1/5_gpl.hash: $(BUILD_DIR)/$1/4_scan.odb flow/global_place.tcl $(if $(filter binner-strip,$1),flow/spare_cells.tcl) \
    $(COMMON) FORCE
	$$(record_inputs)
$(BUILD_DIR)/$1/5_gpl.odb $(BUILD_DIR)/$1/5_gpl.def &: $(BUILD_DIR)/$1/5_gpl.hash
	$$(call pnr_stage,global_place,$1)

$(BUILD_DIR)/$1/5_stitch.hash: $(BUILD_DIR)/$1/5_gpl.odb flow/scan_stitch.tcl $(COMMON) FORCE
	$$(record_inputs)
$(BUILD_DIR)/$1/5_stitch.odb $(BUILD_DIR)/$1/5_stitch.def $(BUILD_DIR)/$1/5_stitch.v $(BUILD_DIR)/$1/5_stitch.chains &: \
    $(BUILD_DIR)/$1/5_stitch.hash
	$$(call pnr_stage,scan_stitch,$1)

$(BUILD_DIR)/$1/6_place.hash: $(BUILD_DIR)/$1/5_stitch.odb flow/detail_place.tcl $(COMMON) FORCE
	$$(record_inputs)
$(BUILD_DIR)/$1/6_place.odb $(BUILD_DIR)/$1/6_place.def &: $(BUILD_DIR)/$1/6_place.hash
	$$(call pnr_stage,detail_place,$1)

# timing views one corner a session, so no view takes another corner's clock-to-output
$(BUILD_DIR)/$1/abstract.hash: $(BUILD_DIR)/$1/$(ABSTRACT_FROM).odb flow/abstract.tcl scripts/open_pin_access.py \
    $(wildcard tools/hooks/extract.tcl) $(COMMON) FORCE
	$$(record_inputs)
$(call abstract_views,$1) &: $(BUILD_DIR)/$1/abstract.hash
	CORNERS=ss SOURCE_DB=$(ABSTRACT_FROM).odb $$(call pnr_stage,abstract,$1)
	CORNERS=tt SOURCE_DB=$(ABSTRACT_FROM).odb $$(call pnr_stage,abstract,$1)
	CORNERS=ff SOURCE_DB=$(ABSTRACT_FROM).odb $$(call pnr_stage,abstract,$1)

$(BUILD_DIR)/$1/6_place.png: $(BUILD_DIR)/$1/6_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$$< IMAGE=$$@ \
	  ABSTRACTS="$(if $(filter binner,$(call level,$1)),$(filter %.lef,$(call top_abstracts,$1)))" \
	  openroad -no_splash -gui -exit flow/picture.tcl > $(BUILD_DIR)/$1/picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$1/picture.log; exit 1; }

$1-floorplan: $(BUILD_DIR)/$1/2_floorplan.odb
$1-pdn: $(BUILD_DIR)/$1/3_pdn.odb
$1-scan: $(BUILD_DIR)/$1/4_scan.odb
$1-gpl: $(BUILD_DIR)/$1/5_gpl.odb
$1-stitch: $(BUILD_DIR)/$1/5_stitch.odb
$1-place: $(BUILD_DIR)/$1/6_place.odb
$1-abstract: $(call abstract_views,$1)
$1-picture: $(BUILD_DIR)/$1/6_place.png
$1-check: $(BUILD_DIR)/$1/6_place.def $(if $(filter strip,$(call variant,$1)),$(BUILD_DIR)/$(subst -strip,-base,$1)/6_place.def)
	python3 scripts/check_floorplan.py --level $(call level,$1) --variant $(call variant,$1) \
	  $(if $(filter binner,$(call level,$1)),$(addprefix --lef ,$(filter %.lef,$(call top_abstracts,$1)))) \
	  $(if $(filter strip,$(call variant,$1)),--base $(BUILD_DIR)/$(subst -strip,-base,$1)/6_place.def) \
	  $(BUILD_DIR)/$1/6_place.def

$1: $1-place $1-picture $1-check $(if $(filter binner,$(call level,$1)),,$1-abstract)
endef

$(foreach design,$(DESIGNS),$(eval $(call layout_rules,$(design))))

# the top is synthesized against the partitions' timing views, which the base setup gives for both revisions
$(BUILD_DIR)/synth/binner.hash: $(call abstract_views,bin_partition) $(call abstract_views,setup_partition-base)

# continuous integration: the bin partition through scan stitching, and legalized for the floorplan check
ci-flow: $(BUILD_DIR)/bin_partition/5_stitch.def bin_partition-check

FORCE:

# the test command of continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

# clock tree, routing and the final layout of every level
ROUTE_STAGES := cts grt route eco hold final

# partitions' final layouts, which a top streams in under its own
partition_gds = $(if $(filter binner,$(call level,$1)),$(BUILD_DIR)/bin_partition/final.gds $(BUILD_DIR)/setup_partition-$(call variant,$1)/final.gds)
partition_lefs = $(if $(filter binner,$(call level,$1)),$(filter %.lef,$(call top_abstracts,$1)))

# $(call route_rules,DESIGN)
define route_rules
$(BUILD_DIR)/$1/7_cts.hash: $(BUILD_DIR)/$1/6_place.odb flow/clock_tree.tcl scripts/clock_tree_report.tcl \
    $(if $(filter binner,$(call level,$1)),$(wildcard tools/hooks/clock_tree.tcl)) scripts/stage_hold.tcl $(COMMON) FORCE
	$$(record_inputs)
$(BUILD_DIR)/$1/7_cts.odb: $(BUILD_DIR)/$1/7_cts.hash
	$$(call pnr_stage,clock_tree,$1)

$(BUILD_DIR)/$1/8_grt.hash: $(BUILD_DIR)/$1/7_cts.odb flow/global_route.tcl $(wildcard tools/hooks/global_route.tcl) \
    scripts/stage_hold.tcl $(COMMON) FORCE
	$$(record_inputs)
$(BUILD_DIR)/$1/8_grt.odb: $(BUILD_DIR)/$1/8_grt.hash
	$$(call pnr_stage,global_route,$1)

$(BUILD_DIR)/$1/9_route.hash: $(BUILD_DIR)/$1/8_grt.odb flow/detail_route.tcl $(wildcard tools/hooks/extract.tcl) \
    scripts/stage_hold.tcl $(COMMON) FORCE
	$$(record_inputs)
$(BUILD_DIR)/$1/9_route.odb $(BUILD_DIR)/$1/9_route.def &: $(BUILD_DIR)/$1/9_route.hash
	$$(call pnr_stage,detail_route,$1)

# the top's clock pins far from their leaves, and its timing misses after routing, are mended on the routed database
$(BUILD_DIR)/$1/9_eco.hash: $(BUILD_DIR)/$1/9_route.odb flow/eco.tcl $(wildcard tools/hooks/extract.tcl tools/hooks/eco.tcl) \
    scripts/stage_hold.tcl $(COMMON) FORCE
	$$(record_inputs)
$(BUILD_DIR)/$1/9_eco.odb: $(BUILD_DIR)/$1/9_eco.hash
	$$(call pnr_stage,eco,$1)

# endpoints that the routed repair leaves under its hold margin get a delay cell at the pin
$(BUILD_DIR)/$1/9_hold.hash: $(BUILD_DIR)/$1/9_eco.odb flow/hold_patch.tcl $(wildcard tools/hooks/extract.tcl) \
    scripts/stage_hold.tcl $(COMMON) FORCE
	$$(record_inputs)
$(BUILD_DIR)/$1/9_hold.odb: $(BUILD_DIR)/$1/9_hold.hash
	$$(call pnr_stage,hold_patch,$1)

$(BUILD_DIR)/$1/10_final.hash: $(BUILD_DIR)/$1/$(if $(filter binner,$(call level,$1)),9_hold,9_route).odb flow/finish.tcl $(wildcard tools/hooks/extract.tcl) scripts/clock_tree_report.tcl \
    scripts/stage_hold.tcl scripts/merge_gds.py $(COMMON) $(MACRO_GDS) $(call partition_gds,$1) FORCE
	$$(record_inputs)
$(BUILD_DIR)/$1/10_final.odb $(BUILD_DIR)/$1/final.def $(BUILD_DIR)/$1/final.gds &: $(BUILD_DIR)/$1/10_final.hash
	$$(call pnr_stage,finish,$1)
	$$(call merge_gds,$1)

$1-cts: $(BUILD_DIR)/$1/7_cts.odb
$1-grt: $(BUILD_DIR)/$1/8_grt.odb
$1-route: $(BUILD_DIR)/$1/9_route.odb
$1-eco: $(BUILD_DIR)/$1/9_eco.odb
$1-hold: $(BUILD_DIR)/$1/9_hold.odb
$1-final: $(BUILD_DIR)/$1/final.gds

# utilization of the placed layout, with the routed figure beside it, and SLVT share, channels and
# clock-path slew of the final layout
$1-targets: $(BUILD_DIR)/$1/6_place.def $(BUILD_DIR)/$1/final.def
	python3 scripts/check_targets.py --level $(call level,$1) --variant $(call variant,$1) \
	  $(addprefix --lef ,$(call partition_lefs,$1)) --placed $(BUILD_DIR)/$1/6_place.def $(BUILD_DIR)/$1/final.def
endef

$(foreach design,$(DESIGNS),$(eval $(call route_rules,$(design))))
.PHONY: $(foreach stage,$(ROUTE_STAGES) targets,$(addsuffix -$(stage),$(DESIGNS)))

# GDS of a routed level: the cells' and macros' layouts streamed in under the DEF, with KLayout
merge_gds = cd $(BUILD_DIR)/$1 && QT_QPA_PLATFORM=offscreen klayout -zz \
	-rd def=final.def -rd out=final.gds -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	-rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(wildcard macros/*.lef) $(call partition_lefs,$1))" \
	-rd gds="$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(MACRO_GDS) $(call partition_gds,$1))" \
	-r $(abspath scripts/merge_gds.py) > merge_gds.log 2>&1 || { tail -20 merge_gds.log; exit 1; }

# hand-off views of each top, one hard block a revision; the partitions' views stay in the build.
# The kit has one extraction rules file, with one model, so the SS, TT and FF SPEFs are the same
# extraction and the corners differ only in the cells' and memories' Liberty.
HANDOFF_DIR := $(BUILD_DIR)/handoff
MODES := func shift
HANDOFF_SESSIONS := abstract parasitics $(foreach mode,$(MODES),$(CORNERS:%=$(mode)_%))
handoff_views = $(addprefix $(HANDOFF_DIR)/$1/binner,.lef $(CORNERS:%=_%.spef) $(foreach mode,$(MODES),$(CORNERS:%=_$(mode)_%.lib)))
handoff_files = $(call handoff_views,$1) $(addprefix $(HANDOFF_DIR)/$1/binner,.gds .v $(MODES:%=_%.sdc))

# $(call handoff_rules,DESIGN)
define handoff_rules
$(HANDOFF_DIR)/$1/binner.gds: $(BUILD_DIR)/$1/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$1/binner.v: $(BUILD_DIR)/$1/10_final.odb
	mkdir -p $$(@D)
	{ echo '// generated by flow/finish.tcl, copied by make handoff'; cat $(BUILD_DIR)/$1/final.v; } > $$@

# the integrator's SDC has its mode and the built clock tree fixed, and no driving cell
$(foreach mode,$(MODES),$(HANDOFF_DIR)/$1/binner_$(mode).sdc): $(HANDOFF_DIR)/$1/binner_%.sdc: constraints/binner.sdc
	mkdir -p $$(@D)
	{ echo '# generated by make handoff from constraints/binner.sdc'; \
	  echo 'set sdc_mode $$*'; \
	  echo 'set clock_tree_built 1'; \
	  sed -e '/^if {!\[info exists sdc_mode\]} {$$$$/,/^}$$$$/d' -e '/^set_driving_cell /d' $$<; } > $$@

# one session a view, and one corner and mode a timing view
$(BUILD_DIR)/$1/handoff.hash: $(BUILD_DIR)/$1/10_final.odb flow/handoff.tcl flow/read_constraints.tcl \
    scripts/open_pin_access.py $(MODES:%=$(HANDOFF_DIR)/$1/binner_%.sdc) $(filter %.lib,$(LAYOUT_VIEWS)) \
    $(filter %.lib,$(call top_abstracts,$1)) FORCE
	$$(record_inputs)
$(call handoff_views,$1) &: $(BUILD_DIR)/$1/handoff.hash
	for view in $(HANDOFF_SESSIONS); do \
	  HANDOFF_DIR=$(HANDOFF_DIR)/$1 VIEW=$$$$view $$(call pnr_stage,handoff,$1); \
	  mv build/$1/handoff.log build/$1/handoff_$$$$view.log; \
	done

handoff-$1: $(call handoff_files,$1) $(BUILD_DIR)/$1/final.def scripts/check_handoff.py
	python3 scripts/check_handoff.py --def $(BUILD_DIR)/$1/final.def $(HANDOFF_DIR)/$1
endef

$(foreach design,$(TOPS),$(eval $(call handoff_rules,$(design))))
.PHONY: handoff $(addprefix handoff-,$(TOPS))
handoff: $(addprefix handoff-,$(TOPS))

# every configuration's whole sign-off and the project's own checks, each timed, with the verdicts in
# build/signoff/summary.txt. A top's sign-off reads its partitions' reports, so the sign-off runs in two
# waves: the partitions beside the own checks, then the tops. SIGNOFF_REBUILD=0 leaves out the layout
# builds and judges the layouts as they stand
SIGNOFF_REBUILD ?= 1
# SIGNOFF_RECORD=1 writes each run's figures to runs/signoff.csv, for a run whose figures are to be committed,
# and SIGNOFF_RELEASE=1 applies the release bars to every configuration
SIGNOFF_RECORD ?= 0
SIGNOFF_RELEASE ?= 0
SIGNOFF_DIR := $(BUILD_DIR)/signoff
SIGNOFF_PARTS := $(SIGNOFF_DIR)/parts
SIGNOFF_FIRST := bin_partition setup_partition-base setup_partition-strip
SIGNOFF_SECOND := binner-base binner-strip
SIGNOFF_CHECKS := scan-flush eco-four-state $(addprefix flat-timing-,$(TOPS)) $(addprefix port-clocks-,$(TOPS)) \
  $(DESIGNS:%=%-targets) pin-comparison pin-record-base pin-record-strip spare-cells-strip

# cores of each part, which runs as many jobs. The sets of one wave must not overlap
SIGNOFF_CPUS_bin_partition ?= 0-3
SIGNOFF_CPUS_setup_partition-base ?= 4-7
SIGNOFF_CPUS_setup_partition-strip ?= 8-11
SIGNOFF_CPUS_checks ?= 12-14
SIGNOFF_CPUS_binner-base ?= 0-6
SIGNOFF_CPUS_binner-strip ?= 7-13
$(SIGNOFF_PARTS)/%: override CPUS = $(SIGNOFF_CPUS_$(notdir $@))
$(SIGNOFF_PARTS)/%: override PIN = taskset -c $(CPUS)

cpu_list = $(foreach range,$(subst $(comma), ,$1),$(shell seq $(firstword $(subst -, ,$(range))) $(lastword $(subst -, ,$(range)))))
cpu_count = $(words $(call cpu_list,$1))
wave_cpus = $(foreach part,$1,$(call cpu_list,$(SIGNOFF_CPUS_$(part))))
machine_cpus = $(shell seq 0 $$(($$(nproc --all) - 1)))
check_wave = $(if $(filter-out $(words $(sort $1)),$(words $1)),$(error make signoff: the CPU sets of one wave overlap: $1))$(if \
  $(filter-out $(machine_cpus),$1),$(error make signoff: this machine has no CPU $(filter-out $(machine_cpus),$1)))

# the checks' makes never start a layout stage: every stage's hash is taken as old, and a missing layout
# file fails the check that reads it. A stage started there could rewrite a layout under a running sign-off
SIGNOFF_LAYOUT_FILES = $(foreach design,$(DESIGNS),$(addprefix $(BUILD_DIR)/$(design)/,5_stitch.v 6_place.def 10_final.odb final.def))
signoff_hold = $(addprefix -o ,$(wildcard $(BUILD_DIR)/*/*.hash) $(filter-out $(wildcard $(SIGNOFF_LAYOUT_FILES)),$(SIGNOFF_LAYOUT_FILES)))
signoff_goal = $(if $(filter pin-comparison,$1),$(PIN_COMPARISON),$1)

# a sign-off passes only on its SIGNOFF PASS line; an open or partial verdict fails its part
# $(call signoff_part,NAME,COMMAND,LOG,TEXT): one part, whose result, wall time in seconds and text (a sign-off's
# verdict line) go to a file of its own. make -n prints the bare command
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff_part = $(if $(dry_run),$2,begin=$$(date +%s); $2 > $3 2>&1; status=$$?; text="$4"; \
  $(if $4,[ "$${text#SIGNOFF PASS}" != "$$text" ] || { [ "$${text#SIGNOFF }" != "$$text" ] || \
    text="no verdict line in $3 (exit status $$status)"; status=1; };) \
  [ -n "$$text" ] || [ $$status = 0 ] || text="exit status $$status, log $3"; \
  result=$$([ $$status = 0 ] && echo pass || echo FAIL); \
  seconds=$$(($$(date +%s) - begin)); \
  printf '%s\t%s\t%s\n' $$result $$seconds "$$text" > $(SIGNOFF_PARTS)/$1; \
  printf '%-30s %-4s %6d s  %s\n' $1 $$result $$seconds "$$text")

$(foreach wave,FIRST SECOND,$(SIGNOFF_$(wave):%=$(SIGNOFF_PARTS)/%)): $(SIGNOFF_PARTS)/%: FORCE
	@$(call signoff_part,$*,$(PIN) signoff run signoff/$(call level,$*).toml$(if \
	  $(findstring -,$*), -D variant=$(call variant,$*))$(if $(filter binner,$(call level,$*)), -D rtl=binner_eco) --out $(SIGNOFF_DIR)/$* -j $(call cpu_count,$(CPUS))$(if $(filter 1,$(SIGNOFF_RECORD)), --record)$(if \
	  $(filter 1,$(SIGNOFF_RELEASE)), --release),$(SIGNOFF_DIR)/$*.log,$$(tail -n 1 $(SIGNOFF_DIR)/$*.log))

$(SIGNOFF_PARTS)/checks: FORCE
	@mkdir -p $(SIGNOFF_DIR)/checks
	@hold="$(signoff_hold)"; \
	$(foreach check,$(SIGNOFF_CHECKS),$(call \
	  signoff_part,$(check),$(PIN) $(MAKE) -k -j$(call cpu_count,$(CPUS)) CPUS=$(CPUS) $$hold $(call \
	  signoff_goal,$(check)),$(SIGNOFF_DIR)/checks/$(check).log);)
	@touch $@

$(SIGNOFF_SECOND:%=$(SIGNOFF_PARTS)/%): $(SIGNOFF_FIRST:%=$(SIGNOFF_PARTS)/%) $(SIGNOFF_PARTS)/checks

# a part without a result failed, and so does the whole
.PHONY: signoff
signoff:
	$(call check_wave,$(call wave_cpus,$(SIGNOFF_FIRST) checks))$(call check_wave,$(call wave_cpus,$(SIGNOFF_SECOND)))
	@rm -rf $(SIGNOFF_PARTS)
	@mkdir -p $(SIGNOFF_PARTS)
	@date +%s > $(SIGNOFF_PARTS)/start
	@scripts/checkout_state.sh record > $(SIGNOFF_PARTS)/checkout
	$(if $(filter 1,$(SIGNOFF_REBUILD)),@$(call signoff_part,layouts,$(PIN) $(MAKE) -k $(DESIGNS:%=%-final),$(SIGNOFF_DIR)/layouts.log))
	@$(MAKE) -k -j$(words $(SIGNOFF_FIRST) checks) \
	  $(addprefix $(SIGNOFF_PARTS)/,$(SIGNOFF_FIRST) checks $(SIGNOFF_SECOND)) || true
	@hms() { printf '%d:%02d:%02d' $$(($$1 / 3600)) $$(($$1 % 3600 / 60)) $$(($$1 % 60)); }; \
	start=$$(cat $(SIGNOFF_PARTS)/start); seconds=$$(($$(date +%s) - start)); failed=0; parts=0; \
	{ scripts/checkout_state.sh describe $(SIGNOFF_PARTS)/checkout "$$(date -d @$$start '+%Y-%m-%d %H:%M')"; \
	  echo; \
	  printf '%-30s %-7s %9s  %s\n' part result 'wall time' 'verdict or log'; \
	  for part in layouts $(SIGNOFF_FIRST) $(SIGNOFF_SECOND) $(SIGNOFF_CHECKS); do \
	    if [ -f $(SIGNOFF_PARTS)/$$part ]; then \
	      IFS=$$(printf '\t') read -r result time text < $(SIGNOFF_PARTS)/$$part; time=$$(hms $$time); \
	    elif [ $$part = layouts ] && [ "$(SIGNOFF_REBUILD)" != 1 ]; then \
	      result=skipped; time=-; text="SIGNOFF_REBUILD=$(SIGNOFF_REBUILD), layouts as they stand"; \
	    else \
	      result=FAIL; time=-; text="did not run"; \
	    fi; \
	    parts=$$((parts + 1)); [ $$result != FAIL ] || failed=$$((failed + 1)); \
	    printf '%-30s %-7s %9s  %s\n' $$part $$result $$time "$$text"; \
	  done; \
	  printf '%-30s %-7s %9s  %s\n' whole $$([ $$failed = 0 ] && echo pass || echo FAIL) $$(hms $$seconds) "$$failed of $$parts parts failed"; \
	} > $(SIGNOFF_DIR)/summary.txt; \
	echo; cat $(SIGNOFF_DIR)/summary.txt; [ $$failed = 0 ]

# flat timing of a top on every level's final netlist and SPEF, one session for each mode and corner.
# It reads the final layouts as they stand and fails where one is missing, so that it never starts
# a layout run of its own
FLAT_TIMING_RUNS := func_ss func_ff shift_ss shift_ff

# $(call flat_timing_rules,DESIGN,MODE_CORNER)
define flat_timing_rules
$(BUILD_DIR)/$1/flat_timing/$2.rpt: scripts/flat_timing.tcl constraints/binner.sdc FORCE
	mkdir -p $$(@D)
	DESIGN=$1 SIGNOFF_MODE=$(word 1,$(subst _, ,$2)) CORNER=$(word 2,$(subst _, ,$2)) \
	  $(PIN) sta -no_init -exit scripts/flat_timing.tcl > $$(@D)/$2.log 2>&1 || { tail -20 $$(@D)/$2.log; exit 1; }
	@grep -E '^(flat timing of|setup |hold )' $$@

flat-timing-$1: $(BUILD_DIR)/$1/flat_timing/$2.rpt
endef

$(foreach design,$(TOPS),$(foreach run,$(FLAT_TIMING_RUNS),$(eval $(call flat_timing_rules,$(design),$(run)))))
.PHONY: $(addprefix flat-timing-,$(TOPS))

# clock arrival at the port registers of a top, on its final netlist and SPEF with the partitions' views,
# one session for each mode and corner. Like flat timing it never starts a layout run
PORT_CLOCK_RUNS := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(mode)_$(corner)))
port_clocks = DESIGN=$1 SIGNOFF_MODE=$(word 1,$(subst _, ,$2)) CORNER=$(word 2,$(subst _, ,$2)) \
  BUILD_DIR=$(abspath $(BUILD_DIR)) $(PIN) sta -no_init -exit scripts/port_clocks.tcl

# $(call port_clock_rules,DESIGN)
define port_clock_rules
$(BUILD_DIR)/$1/port_clocks/%.rpt: scripts/port_clocks.tcl constraints/binner.sdc FORCE
	mkdir -p $$(@D)
	$$(call port_clocks,$1,$$*) > $$(@D)/$$*.log 2>&1 || { tail -20 $$(@D)/$$*.log; exit 1; }
	@test -s $$@ || { echo "$$@ is empty"; exit 1; }

$(BUILD_DIR)/$1/port_clocks.rpt: $(PORT_CLOCK_RUNS:%=$(BUILD_DIR)/$1/port_clocks/%.rpt)
	cat $$^ > $$@
	@grep -E '^clock arrival|^(clk|ring_clk) +[0-9]+ ' $$@

port-clocks-$1: $(BUILD_DIR)/$1/port_clocks.rpt

# the same session on constraints without the credit inputs' budget, which must fail on those ports
port-clocks-broken-$1:
	mkdir -p $(BUILD_DIR)/$1/port_clocks_broken
	sed '/cp_credit_valid/d' constraints/binner.sdc > $(BUILD_DIR)/$1/port_clocks_broken/binner.sdc
	! SDC=$(BUILD_DIR)/$1/port_clocks_broken/binner.sdc REPORT_DIR=$(BUILD_DIR)/$1/port_clocks_broken \
	  $$(call port_clocks,$1,func_ss) > $(BUILD_DIR)/$1/port_clocks_broken/func_ss.log 2>&1
	grep -E '^Error: cp_credit_[^ ]* .*no register found' $(BUILD_DIR)/$1/port_clocks_broken/func_ss.log
endef

$(foreach design,$(TOPS),$(eval $(call port_clock_rules,$(design))))
.PHONY: $(addprefix port-clocks-,$(TOPS)) $(addprefix port-clocks-broken-,$(TOPS))

# pin orders and floorplan notes of the tops, read from their final layouts. The floorplan check's
# comparison of the revisions' pins runs on the placed layouts, because its scan chain trace stops at
# the wiring of a routed DEF; pin_order.py holds the final pins to the placed ones.
# run that built each revision's final layout
FINAL_RUN ?= $(if $(filter strip,$*),run 49 (flow of commit 62ed889),run 48 (flow of commit 62ed889))
NOTES_DIR := $(BUILD_DIR)/notes
PIN_COMPARISON := $(NOTES_DIR)/pin_comparison.log
.PHONY: pin-order floorplan-notes
pin-order: doc/pins-base.rst doc/pins-strip.rst
floorplan-notes: doc/floorplan-base.rst doc/floorplan-strip.rst runs/binner-base-routed.png runs/binner-strip-routed.png

$(PIN_COMPARISON): $(BUILD_DIR)/binner-base/6_place.def $(BUILD_DIR)/binner-strip/6_place.def scripts/check_floorplan.py
	mkdir -p $(@D)
	check="python3 scripts/check_floorplan.py --level binner --variant strip \
	  $(addprefix --lef ,$(call partition_lefs,binner-strip)) --base $(word 1,$^) $(word 2,$^)"; \
	  { echo "$$ $$(echo $$check)"; $(PIN) $$check; } > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# A top laid out again keeps its stepping's pins: its pin order must list every signal pin as the
# stepping's pin order of release 1.2 does
RELEASE_1_2 := dcec294
$(NOTES_DIR)/pin_record_%.log: $(BUILD_DIR)/binner-%/final.def scripts/pin_order.py
	mkdir -p $(@D)
	git show $(RELEASE_1_2):doc/pins-$*.rst > $(NOTES_DIR)/pins-$*-release-1.2.rst
	$(PIN) python3 scripts/pin_order.py --design binner-$* --record $(NOTES_DIR)/pins-$*-release-1.2.rst \
	  -o /dev/null $< 2> $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@head -1 $@

.PHONY: pin-record-base pin-record-strip
pin-record-base pin-record-strip: pin-record-%: $(NOTES_DIR)/pin_record_%.log

doc/pins-%.rst: $(BUILD_DIR)/binner-%/final.def $(BUILD_DIR)/binner-%/6_place.def $(PIN_COMPARISON) scripts/pin_order.py
	$(PIN) python3 scripts/pin_order.py --design binner-$* --run "$(FINAL_RUN)" --placed $(word 2,$^) \
	  --comparison $(PIN_COMPARISON) -o $@ $<

doc/floorplan-%.rst: $(BUILD_DIR)/binner-%/final.def $(BUILD_DIR)/binner-base/final.def scripts/floorplan_facts.py \
    scripts/pin_order.py
	$(PIN) python3 scripts/floorplan_facts.py --design binner-$* --run "$(FINAL_RUN)" \
	  $(addprefix --lef ,$(call partition_lefs,binner-$*)) $(if $(filter strip,$*),--base $(word 2,$^)) \
	  --picture runs/binner-$*-routed.png $(if $(filter strip,$*),--keep Plan) -o $@ $<

# census of the cells that the flow added to a top, by net class and channel, at placement and after the ECO
$(NOTES_DIR)/repair-census-%.rst: $(BUILD_DIR)/binner-%/6_place.def $(BUILD_DIR)/binner-%/final.def \
    $(BUILD_DIR)/binner-%/1_synth.v scripts/repair_census.py scripts/check_floorplan.py
	mkdir -p $(@D)
	for def in $(word 1,$^) $(word 2,$^); do \
	  $(PIN) python3 scripts/repair_census.py --variant $* $(addprefix --lef ,$(call partition_lefs,binner-$*)) \
	    --netlist $(word 3,$^) $$def || exit 1; echo; done > $@.new
	mv $@.new $@

.PHONY: repair-census
repair-census: $(NOTES_DIR)/repair-census-base.rst $(NOTES_DIR)/repair-census-strip.rst

# the strip's spare cells by query on its final layout, which a metal-only change starts from. The listing
# fails where a spare is missing, unplaced or has an open input
$(NOTES_DIR)/spare-cells-strip.rst: $(BUILD_DIR)/binner-strip/final.def scripts/spare_cells.py scripts/repair_census.py
	mkdir -p $(@D)
	$(PIN) python3 scripts/spare_cells.py --variant strip $(addprefix --lef ,$(call partition_lefs,binner-strip)) \
	  -o $@.new $<
	mv $@.new $@

.PHONY: spare-cells-strip
spare-cells-strip: $(NOTES_DIR)/spare-cells-strip.rst

# the routed picture, cut down to 32 colours to stay small
runs/binner-%-routed.png: $(BUILD_DIR)/binner-%/final.def flow/picture.tcl scripts/picture_palette.py
	mkdir -p $(NOTES_DIR)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(NOTES_DIR)/binner-$*-routed.png WIRING_ONLY=1 \
	  ABSTRACTS="$(call partition_lefs,binner-$*)" \
	  $(PIN) openroad -no_splash -gui -threads 1 -exit flow/picture.tcl > $(NOTES_DIR)/binner-$*-picture.log 2>&1 \
	  || { tail -20 $(NOTES_DIR)/binner-$*-picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(PIN) klayout -zz -rd source=$(NOTES_DIR)/binner-$*-routed.png -rd target=$@ \
	  -rd colours=32 -r scripts/picture_palette.py

# release 1.2's ECO on the routed tops
include eco/eco.mk
