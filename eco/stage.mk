# release 1.2's ECO stage on the routed base top and its bounds. Since release 1.4 both tops are laid out
# from the patched RTL, so this file and eco/checks.mk are no longer included; they run at commit 1d50cc8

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

