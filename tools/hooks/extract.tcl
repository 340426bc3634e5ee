# the layout tool extracts with the kit's rules for timing, and its estimates follow them from here on
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
