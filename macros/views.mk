MACROS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= build
MACRO_NAMES := sram_1r1w_128x64_mask sram_1r1w_64x64 sram_1r1w_64x64_wide
MACRO_GDS := $(foreach name,$(MACRO_NAMES),$(BUILD_DIR)/macros/$(name).gds)
MACRO_CHECK_DIR := $(BUILD_DIR)/macros_check

.PHONY: views views-check views-gds

views:
	python3 $(MACROS_DIR)/gen_sram_views.py views $(MACROS_DIR)

# the committed views must match a fresh run file for file, and no stale view may stay behind
views-check:
	rm -rf $(MACRO_CHECK_DIR)
	python3 $(MACROS_DIR)/gen_sram_views.py views $(MACRO_CHECK_DIR)
	for file in $(MACRO_CHECK_DIR)/*; do \
	  diff -u $(MACROS_DIR)/$$(basename $$file) $$file || exit 1; \
	done
	for file in $(MACROS_DIR)/*.lef $(MACROS_DIR)/*.lib $(MACROS_DIR)/*.v; do \
	  test -f $(MACRO_CHECK_DIR)/$$(basename $$file) || { echo "stale view: $$file"; exit 1; }; \
	done

views-gds: $(MACRO_GDS)

$(MACRO_GDS) &: $(MACROS_DIR)/gen_sram_views.py
	python3 $(MACROS_DIR)/gen_sram_views.py gds $(BUILD_DIR)/macros
