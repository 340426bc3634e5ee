# release 1.2: front-face culling as an ECO on the routed tops of release 1.1. The patches in eco/ are
# applied to copies of the RTL, testbench, model and cases under build/eco, and the copy is synthesized
# by the synthesis script of release 1.1
ECO_DIR := $(BUILD_DIR)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/cells/* model/*.py) $(shell find tests/cases -type f))
ECO_SYNTH := $(ECO_DIR)/synth/1_synth.v

# the copies are made again only when the content of the patches or of the copied files changes
$(ECO_DIR)/sources.hash: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/sources.stamp: $(ECO_DIR)/sources.hash
	rm -rf $(addprefix $(ECO_DIR)/,rtl tb model tests)
	mkdir -p $(ECO_DIR)/tests
	cp -r rtl tb model $(ECO_DIR)/
	cp -r tests/cases $(ECO_DIR)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_DIR)/sources.stamp
eco-synth: $(ECO_SYNTH)

# the copy is synthesized from its own root, which holds the constraints and the views that the script reads
$(ECO_DIR)/synth.hash: $(ECO_DIR)/sources.stamp tools/synth.tcl constraints/binner.sdc $(MACRO_VIEWS) \
    $(call abstract_views,bin_partition) $(call abstract_views,setup_partition-base) FORCE
	@{ echo '$(SYNTH) threads $(THREADS)'; sha256sum $(filter-out FORCE $<,$^) $(ECO_DIR)/rtl/*.sv; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH): $(ECO_DIR)/synth.hash
	rm -rf $(addprefix $(ECO_DIR)/,synth constraints macros build)
	mkdir -p $(addprefix $(ECO_DIR)/,synth constraints macros build/bin_partition/abstract build/setup_partition-base/abstract)
	cp constraints/binner.sdc $(ECO_DIR)/constraints/
	cp $(MACRO_VIEWS) $(ECO_DIR)/macros/
	cp $(filter %.lib,$(call abstract_views,bin_partition)) $(ECO_DIR)/build/bin_partition/abstract/
	cp $(filter %.lib,$(call abstract_views,setup_partition-base)) $(ECO_DIR)/build/setup_partition-base/abstract/
	$(call synth_copy,$(ECO_DIR),binner)

# the ECO stage on each revision's routed top: build/binner-REV-eco from build/binner-REV
# $(call eco_rules,TOP)
define eco_rules
$(BUILD_DIR)/$1-eco/1_synth.sdc: constraints/binner.sdc
	mkdir -p $$(@D)
	cp $$< $$@

$(BUILD_DIR)/$1-eco/eco.hash: $(BUILD_DIR)/$1/10_final.odb $(BUILD_DIR)/$1-eco/1_synth.sdc flow/functional_eco.tcl \
    scripts/clock_tree_report.tcl scripts/stage_hold.tcl $(wildcard tools/hooks/extract.tcl) $(COMMON) FORCE
	$$(record_inputs)
$(BUILD_DIR)/$1-eco/10_final.odb $(BUILD_DIR)/$1-eco/final.def &: $(BUILD_DIR)/$1-eco/eco.hash
	$$(call pnr_stage,functional_eco,$1-eco)

$(BUILD_DIR)/$1-eco/final.gds: $(BUILD_DIR)/$1-eco/final.def $(MACRO_GDS) $(call partition_gds,$1) scripts/merge_gds.py
	$$(call merge_gds,$1-eco)

eco-$1: $(BUILD_DIR)/$1-eco/final.gds

# every pin of the ECO top stands as in its frozen layout: the DEFs' pin sections are the same
pin-comparison-$1-eco: $(BUILD_DIR)/$1/final.def $(BUILD_DIR)/$1-eco/final.def
	sed -n '/^PINS /,/^END PINS/p' $$< > $(BUILD_DIR)/$1-eco/pins_frozen.def
	sed -n '/^PINS /,/^END PINS/p' $(BUILD_DIR)/$1-eco/final.def > $(BUILD_DIR)/$1-eco/pins.def
	test -s $(BUILD_DIR)/$1-eco/pins.def || { echo "$(BUILD_DIR)/$1-eco/final.def has no pin section"; exit 1; }
	cmp $(BUILD_DIR)/$1-eco/pins_frozen.def $(BUILD_DIR)/$1-eco/pins.def
	@echo "$$$$(grep -c '^ *- ' $(BUILD_DIR)/$1-eco/pins.def) pins of $1-eco stand as in $1"
endef

# The strip's stepping is laid out again from the patched RTL since release 1.3, so the ECO stays on the
# base. Release 1.2's strip ECO is rebuilt from its own commit.
ECO_TOPS := binner-base
$(foreach top,$(ECO_TOPS),$(eval $(call eco_rules,$(top))))
.PHONY: eco-layouts $(ECO_TOPS:%=eco-%) $(ECO_TOPS:%=pin-comparison-%-eco)
eco-layouts: $(ECO_TOPS:%=eco-%)

# hand-off views of the ECO tops, as of the frozen ones
$(foreach top,$(ECO_TOPS),$(eval $(call handoff_rules,$(top)-eco)))
.PHONY: handoff-eco $(ECO_TOPS:%=handoff-%-eco)
handoff-eco: $(ECO_TOPS:%=handoff-%-eco)

# the bounds on the ECO's new cells and routed nets, from the synthesized netlists of the frozen and the
# patched RTL
ECO_LIBS := $(foreach vt,L R SL,$(foreach group,AO OA SIMPLE,$(CELL_LIBS)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(CELL_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz $(CELL_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
$(ECO_DIR)/difference.txt: build/synth/binner/1_synth.v $(ECO_SYNTH) scripts/eco_difference.py
	python3 scripts/eco_difference.py $(addprefix --lib ,$(ECO_LIBS)) --lef macros/sram_1r1w_64x64_wide.lef \
	  $(addprefix --lef ,$(call partition_lefs,binner-base)) $< $(ECO_SYNTH) > $@.new
	mv $@.new $@
	@grep -E 'changed|new|bound' $@

.PHONY: eco-difference
eco-difference: $(ECO_DIR)/difference.txt

# release 1.2's model and cases, checked on the patched copy: the model's unit tests, and the committed cases
# against a fresh generation
.PHONY: eco-model
eco-model: $(ECO_DIR)/sources.stamp
	cd $(ECO_DIR) && $(PIN) python3 model/test_model.py
	cd $(ECO_DIR) && $(PIN) python3 model/make_cases.py --check
