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
