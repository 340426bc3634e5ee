set design_input 5_stitch.odb
source [file join [file dirname [info script]] common.tcl]

check_constraints $report_dir/6_check_setup.rpt
check_macros

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name $report_dir/6_check_placement.rpt
check_macros
check_supplies

estimate_parasitics -placement
report_stage 6_place
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/6_setup_paths.rpt
report_cell_usage -verbose > $report_dir/6_cell_usage.rpt

write_db $design_dir/6_place.odb
write_def $design_dir/6_place.def
