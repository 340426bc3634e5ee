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

$1-eco: $(BUILD_DIR)/$1-eco/final.gds
endef

$(foreach top,$(TOPS),$(eval $(call eco_rules,$(top))))
.PHONY: $(TOPS:%=%-eco)
