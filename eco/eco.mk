# The RTL, testbench and model of release 1.1 are locked, so the changes since (front-face culling in
# release 1.2, the AXI master's drain, ring change and power-up in releases 1.4 and 1.5) are patches in eco/. They are
# applied to copies of the RTL, testbench, model and cases under build/eco, and the copy is synthesized by
# the synthesis script of release 1.1. Both tops are laid out from that netlist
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

# release 1.2's model and cases, checked on the patched copy: the model's unit tests, and the committed cases
# against a fresh generation
.PHONY: eco-model
eco-model: $(ECO_DIR)/sources.stamp
	cd $(ECO_DIR) && $(PIN) python3 model/test_model.py
	cd $(ECO_DIR) && $(PIN) python3 model/make_cases.py --check
