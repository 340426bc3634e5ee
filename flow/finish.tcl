set design_input 9_route.odb
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source $project_dir/scripts/clock_tree_report.tcl
source $project_dir/scripts/stage_hold.tcl

# plain fill of every threshold flavor, since decap cells added after routing can break spacing to the wires
filler_placement [concat {*}[lmap flavor $threshold_flavors {
  list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}]]
global_connect
check_placement -verbose -report_file_name $report_dir/10_check_placement.rpt
check_supplies

write_db $design_dir/10_final.odb
write_def $design_dir/final.def
write_verilog $design_dir/final.v

# final timing on extracted wires
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $design_dir/final.spef
report_stage 10_final
report_hold 10_final
report_clock_tree $report_dir/10_clock_tree.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/10_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/10_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/10_electrical.rpt
