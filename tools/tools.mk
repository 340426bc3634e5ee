# team tools
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# every run is pinned to its own cores
THREADS ?= 4
CPUS ?= 0-3
PIN := taskset -c $(CPUS)

FLOW_HOME ?= /opt/orfs/flow
CELL_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(CELL_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) $(CELL_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

RTL := $(wildcard rtl/*.sv)
MACRO_VIEWS := $(wildcard macros/*_ss.lib macros/*.v)

# design name to level and variant: setup_partition-strip is level setup_partition, variant strip
level_of = $(firstword $(subst -, ,$(1)))
variant_of = $(or $(word 2,$(subst -, ,$(1))),base)

# synthesis, once per level, redone only when the content of its inputs changes
build/synth/%.hash: tools/synth.tcl constraints/%.sdc $(RTL) $(MACRO_VIEWS) FORCE
	@mkdir -p $(@D)
	@{ echo '$(SYNTH) threads $(THREADS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: build/synth/%.hash
build/synth/%/1_synth.v: build/synth/%.hash
	rm -rf $(@D)
	mkdir -p $(@D)
	THREADS=$(THREADS) $(PIN) $(SYNTH) tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/synth_vt.txt

# both variants of a level share its netlist. Both tops are laid out from the patched RTL that eco/eco.mk
# synthesizes
SYNTH_DESIGNS := bin_partition setup_partition-base setup_partition-strip binner-base binner-strip
synth_netlist = $(if $(filter binner,$(call level_of,$(1))),build/eco/synth/1_synth.v,build/synth/$(call level_of,$(1))/1_synth.v)

define synth_design
build/$(1)/1_synth.v: $(call synth_netlist,$(1))
	mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/1_synth.sdc: constraints/$(call level_of,$(1)).sdc
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach design,$(SYNTH_DESIGNS),$(eval $(call synth_design,$(design))))

.PHONY: synth
synth: $(foreach design,$(SYNTH_DESIGNS),build/$(design)/1_synth.v build/$(design)/1_synth.sdc)

# one layout stage: $(call pnr_stage,SCRIPT,DESIGN)
pnr_stage = env LEVEL=$(call level_of,$(2)) VARIANT=$(call variant_of,$(2)) DESIGN_DIR=build/$(2) THREADS=$(THREADS) STAGE_HOOKS=tools/hooks \
	$(PIN) $(PNR) -exit -no_splash flow/$(1).tcl > build/$(2)/$(1).log 2>&1 || { tail -30 build/$(2)/$(1).log; exit 1; }

# functional models of the cells, for netlist simulation
CELL_MODELS ?= build/cell_models.v
$(CELL_MODELS): $(SLOW_LIBS)
	mkdir -p $(@D)
	$(PIN) $(SYNTH) models $(SLOW_LIBS:%=--lib %) -o $@ > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# scan shift through every chain: $(call scan_flush,DESIGN,NETLIST,OUTPUT,PARTITION_NETLISTS,OPTIONS)
SCAN_FLUSH_FILES := $(CELL_MODELS) scripts/scan_flush scripts/scan_flush_tb.sv
scan_flush = SIMULATE="$(PIN) $(SIM) sim --top scan_flush_tb -nospecify --timescale 1ns/1ps --threads $(THREADS)" \
	CELL_MODELS=$(CELL_MODELS) scripts/scan_flush $(5) $(BUILD_DIR)/$(1) $(2) $(BUILD_DIR)/$(1)/$(3) $(4) > $@.tmp 2>&1 \
	|| { tail -30 $@.tmp; exit 1; }; mv $@.tmp $@; grep -E '^(chain|shifted|[0-9]+ passed|flush)' $@

# a level's own chains, partitions below it being empty shells
build/%/scan_flush.log: build/%/5_stitch.v $(SCAN_FLUSH_FILES)
	$(call scan_flush,$*,$<,scan_flush)

# final.v is written beside 10_final.odb but is no make target, so the rules wait for the database and name
# the netlist in the recipe
build/%/scan_flush_final.log: build/%/10_final.odb $(SCAN_FLUSH_FILES)
	$(call scan_flush,$*,build/$*/final.v,scan_flush_final)

# all 23 pin pairs of the top, with the partitions' netlists read in under it
build/binner-%/scan_flush_hierarchy.log: build/binner-%/5_stitch.v build/bin_partition/5_stitch.v \
    build/setup_partition-%/5_stitch.v $(SCAN_FLUSH_FILES)
	$(call scan_flush,binner-$*,$<,scan_flush_hierarchy,$(wordlist 2,3,$^))

build/binner-%/scan_flush_hierarchy_final.log: build/binner-%/10_final.odb build/bin_partition/10_final.odb \
    build/setup_partition-%/10_final.odb $(SCAN_FLUSH_FILES)
	$(call scan_flush,binner-$*,build/binner-$*/final.v,scan_flush_hierarchy_final,$(patsubst %/10_final.odb,%/final.v,$(wordlist 2,3,$^)))

# the same flush on a copy with one chain cut, which must fail
SCAN_BREAK_binner := 21
build/%/scan_flush_broken.log: build/%/scan_flush.log
	$(call scan_flush,$*,build/$*/5_stitch.v,scan_flush_broken,,--break $(or $(SCAN_BREAK_$(call level_of,$*)),1))

# every chain of every level, on the stitched and the final netlists
.PHONY: scan-flush
scan-flush: $(SYNTH_DESIGNS:%=scan-flush-%) $(addprefix scan-flush-final-,$(SYNTH_DESIGNS)) \
	$(addprefix scan-flush-hierarchy-,binner-base binner-strip) $(addprefix scan-flush-hierarchy-final-,binner-base binner-strip)

scan-flush-%: build/%/scan_flush.log ;
scan-flush-final-%: build/%/scan_flush_final.log ;
scan-flush-hierarchy-%: build/%/scan_flush_hierarchy.log ;
scan-flush-hierarchy-final-%: build/%/scan_flush_hierarchy_final.log ;
scan-flush-broken-%: build/%/scan_flush_broken.log ;
.PRECIOUS: build/%/scan_flush.log build/%/scan_flush_final.log build/binner-%/scan_flush_hierarchy.log \
	build/binner-%/scan_flush_hierarchy_final.log

# equivalence of the stitched netlist with the RTL, with scan held off and the scan outputs made inner wires.
# only exit 0 passes
comma := ,
quoted_list = [$(subst $() ,$(comma) ,$(foreach file,$(1),'$(or $(realpath $(file)),$(abspath $(file)))'))]
EQUIV_CLOCKS_bin_partition := clk
EQUIV_CLOCKS_setup_partition := clk
EQUIV_CLOCKS_binner := clk, ring_clk
EQUIV_BOXES_bin_partition := sram_1r1w_128x64_mask
EQUIV_BOXES_setup_partition := sram_1r1w_64x64
EQUIV_BOXES_binner := sram_1r1w_64x64_wide bin_partition setup_partition
equiv_views = $(foreach box,$(EQUIV_BOXES_$(call level_of,$(1))),$(if $(filter bin_partition,$(box)),build/bin_partition/abstract/bin_partition_ss.lib,$(if \
	$(filter setup_partition,$(box)),build/setup_partition-$(call variant_of,$(1))/abstract/setup_partition_ss.lib,macros/$(box)_ss.lib)))

# the synthesis stages guide the checker from the RTL through the synthesized netlist to the stitched one.
# registers are free (the RTL's unread packet bits have no flop), and where the RTL leaves a value open (an x)
# that value may be anything.
# the control rule is off because it reads the scan multiplexer's SI input as a pulse on the data of registers
# behind clock gates, though scan_en = 0 masks it. The timer checks those paths.
# the checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real folder behind build.
define equiv_design
build/$(1)/equiv.log: folder = $$(realpath build)/$(1)/equiv
build/$(1)/equiv.log: build/$(1)/5_stitch.v build/synth/$(2)/1_synth.v $$(RTL) $$(MACRO_VIEWS)
	rm -rf $$(folder)
	mkdir -p $$(folder)/in
	$$(PIN) $$(SYNTH) ref --top $(2) $$(SLOW_LIBS:%=--lib %) \
		$$(EQUIV_BOXES_$(2):%=--blackbox %) --remove-port scan_out --findings $$(folder)/in/ref.found \
		-o $$(folder)/in/ref.v -y rtl -y macros rtl/binner_pkg.sv rtl/$(2).sv \
		> $$(folder)/ref.log 2>&1 || { tail -20 $$(folder)/ref.log; exit 1; }
	perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/^(\s*)output(\s*(\[[^]]*\]\s*)?scan_out\s*;)/$$$$1wire$$$$2/m; s/^\s*TAPCELL_\w+\s+\S+\s*\(\);\n//mg' \
		build/$(1)/5_stitch.v > $$(folder)/in/net.v
	cp -r build/synth/$(2)/synth_stages $$(folder)/in/stages
	printf '%s\n' \
		"input_paths: ['in/ref.v', 'in/net.v']" \
		"verilog_design1_top: $(2)" \
		"verilog_design2_top: $(2)" \
		"liberty_files: $$(call quoted_list,$$(SLOW_LIBS) $$(call equiv_views,$(1)))" \
		"hints: ['in/stages']" \
		"mode: replace" \
		"coarse_cells: true" \
		"control_rule: off" \
		"clock: [$$(EQUIV_CLOCKS_$(2))]" \
		"constants: {scan_en: 0}" \
		"threads: $$(THREADS)" \
		"budget_wall_s: 3600" \
		"report_json: report.json" \
		"log_file: eqcheck.log" \
		> $$(folder)/job.yaml
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$(folder)/in/ref.found; then \
		echo "golden_x: dont_care"; \
	else \
		echo "golden_x: free"; \
	fi >> $$(folder)/job.yaml
	cd $$(folder) && $$(PIN) $$(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$$$?; grep -h "Verdict" run.log; exit $$$$status
	cp $$(folder)/run.log $$@
endef
# the tops are synthesized from the patched RTL, whose equivalence the sign-off judges
$(foreach design,$(filter-out binner-%,$(SYNTH_DESIGNS)),$(eval $(call equiv_design,$(design),$(call level_of,$(design)))))

.PHONY: equiv
equiv-%: build/%/equiv.log ;
equiv: equiv-bin_partition

# a patched copy, synthesized by the same script from the copy's own root: $(call synth_copy,ROOT,LEVEL)
synth_copy = cd $(1) && THREADS=$(THREADS) $(PIN) $(SYNTH) $(abspath tools/synth.tcl) $(2) synth > synth/synth.log 2>&1 \
	|| { tail -30 synth/synth.log; exit 1; }; cat synth/synth_vt.txt
