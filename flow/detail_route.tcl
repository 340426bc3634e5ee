set design_input 8_grt.odb
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source $project_dir/scripts/stage_hold.tcl

set violation_report $report_dir/9_route_drc.rpt
set top_layer [dict get {bin_partition M6 setup_partition M6 binner M7} $level]
detailed_route -output_drc $violation_report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# the router's own check, fixed wires included
set violations 0
if {[file exists $violation_report]} {
  set violations [llength [regexp -all -inline -line {^violation type:} [exec cat $violation_report]]]
}
puts "router violations $violations"

# the database and DEF go out before extraction, which drops the router's patches
set dirty_route [expr {[info exists ::env(DIRTY_ROUTE)] && $::env(DIRTY_ROUTE) eq "1"}]
if {$violations > 0 && !($level eq "binner" && $dirty_route)} {
  write_db $design_dir/9_route_violations.odb
  error "detailed route leaves $violations violations, see $violation_report"
}
write_db $design_dir/9_route.odb
write_def $design_dir/9_route.def

if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/extract.tcl]} {
  source $::env(STAGE_HOOKS)/extract.tcl
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
report_stage 9_route
report_hold 9_route
set report [open $report_dir/9_route.rpt a]
puts $report "router_violations $violations"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/9_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/9_hold_paths.rpt
