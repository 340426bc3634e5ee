# own checks of the ECO tops of release 1.2, run as on the frozen tops of release 1.1. The partitions are
# those of the frozen tops, so their checks of release 1.1 stand
ECO_TOP_DESIGNS := $(ECO_TOPS:%=%-eco)
ECO_LAYOUT_FILES = $(foreach design,$(ECO_TOP_DESIGNS),$(addprefix $(BUILD_DIR)/$(design)/,10_final.odb final.def \
  final.gds final.v final.spef reports/10_final.rpt)) $(ECO_SYNTH) $(ECO_DIR)/difference.txt

# both ECO layouts, the patched RTL's netlist and the bounds drawn from it, and every file that the
# checks and the sign-off read from them
.PHONY: eco-layout-files
eco-layout-files: eco-sources eco-layouts eco-synth eco-difference
	@missing=0; \
	for file in $(ECO_LAYOUT_FILES); do [ -s $$file ] || { echo "$$file is missing or empty"; missing=1; }; done; \
	exit $$missing

# $(call eco_check_rules,TOP)
define eco_check_rules
# the ECO stage writes no stitch report, so the top's own chains are traced in its final netlist
$(BUILD_DIR)/$1-eco/scan_chains.rpt: $(BUILD_DIR)/$1-eco/10_final.odb scripts/scan_chains.py scripts/check_floorplan.py
	$$(PIN) python3 scripts/scan_chains.py trace $(addprefix --lef ,$(call partition_lefs,$1)) -o $$@ \
	  $(BUILD_DIR)/$1-eco/final.v > $$@.log 2>&1 || { cat $$@.log; exit 1; }

# all 23 pin pairs through the hierarchy, on the ECO's final netlist and the partitions' final netlists
$(BUILD_DIR)/$1-eco/scan_flush_hierarchy_final.log: $(BUILD_DIR)/$1-eco/scan_chains.rpt \
    $(BUILD_DIR)/bin_partition/10_final.odb $(BUILD_DIR)/setup_partition-$(call variant,$1)/10_final.odb $(SCAN_FLUSH_FILES)
	$$(call scan_flush,$1-eco,$(BUILD_DIR)/$1-eco/final.v,scan_flush_hierarchy_final,$(BUILD_DIR)/bin_partition/final.v \
	  $(BUILD_DIR)/setup_partition-$(call variant,$1)/final.v,--chains $$<)

# the ECO adds exactly one register to one chain of the top
scan-chains-$1-eco: $(BUILD_DIR)/$1/reports/5_scan_chains.rpt $(BUILD_DIR)/$1-eco/scan_chains.rpt
	python3 scripts/scan_chains.py compare $$^

scan-flush-hierarchy-final-$1-eco: $(BUILD_DIR)/$1-eco/scan_flush_hierarchy_final.log scan-chains-$1-eco ;

# placement figures from the frozen top's placed layout, which the ECO leaves in place
$1-eco-targets: $(BUILD_DIR)/$1/6_place.def $(BUILD_DIR)/$1-eco/final.def
	python3 scripts/check_targets.py --level binner --variant $(call variant,$1) --design $1-eco \
	  $(addprefix --lef ,$(call partition_lefs,$1)) --placed $$< $(BUILD_DIR)/$1-eco/final.def
endef

$(foreach top,$(ECO_TOPS),$(eval $(call eco_check_rules,$(top))))
$(foreach design,$(ECO_TOP_DESIGNS),$(foreach run,$(FLAT_TIMING_RUNS),$(eval $(call flat_timing_rules,$(design),$(run)))))
$(foreach design,$(ECO_TOP_DESIGNS),$(eval $(call port_clock_rules,$(design))))

.PHONY: scan-flush-eco eco-checks $(ECO_TOP_DESIGNS:%=scan-chains-%) $(ECO_TOP_DESIGNS:%=scan-flush-hierarchy-final-%) \
  $(ECO_TOP_DESIGNS:%=%-targets) $(addprefix flat-timing-,$(ECO_TOP_DESIGNS)) $(addprefix port-clocks-,$(ECO_TOP_DESIGNS)) \
  $(addprefix port-clocks-broken-,$(ECO_TOP_DESIGNS))
scan-flush-eco: $(ECO_TOP_DESIGNS:%=scan-flush-hierarchy-final-%)

ECO_CHECKS := eco-four-state scan-flush-eco $(addprefix flat-timing-,$(ECO_TOP_DESIGNS)) \
  $(addprefix port-clocks-,$(ECO_TOP_DESIGNS)) $(ECO_TOP_DESIGNS:%=%-targets) $(ECO_TOP_DESIGNS:%=pin-comparison-%)
eco-checks: $(ECO_CHECKS)
