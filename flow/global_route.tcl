set design_input 7_cts.odb
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source $project_dir/scripts/stage_hold.tcl

check_macros

# the layout tool's own settings for this stage, where its make include gives them
if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/global_route.tcl]} {
  source $::env(STAGE_HOOKS)/global_route.tcl
}

# capacity held back for the detailed router
# The vertical layers carry about twice the horizontal demand in the setup partition (M3 and M5 at 36%,
# M2, M4 and M6 at 11 to 19%), and its overflow was vertical alone, so they keep more of their tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.25

# the router writes no report where nothing overflows, so an old one must go
set congestion_report $report_dir/8_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -allow_congestion -verbose

# The top's timing is not repaired on these estimates. Its repair here put about 1,000 hold cells into
# the packed channels, and the router then left 23,629 violations, where the same placement unrepaired
# routed clean. Only scan_en's tree is repaired, with its case lifted: on placement estimates its
# routed slew reached 0.56 ns at the header's clock gates. The overflow is recorded, and the router
# judges it.
if {$level eq "binner"} {
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports scan_en]
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  global_route -end_incremental
  set_case_analysis 0 [get_ports scan_en]

  set overflow 0
  if {[file exists $congestion_report]} {
    set overflow [llength [regexp -all -inline -line {^violation type:} [exec cat $congestion_report]]]
  }
  estimate_parasitics -global_routing
  report_stage 8_grt
  report_hold 8_grt
  set report [open $report_dir/8_grt.rpt a]
  puts $report "overflow_gcells $overflow"
  close $report
  report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
    > $report_dir/8_setup_paths.rpt
  write_db $design_dir/8_grt.odb
  exit
}

# ASAP7 has no antenna rules, so there is nothing to repair

# setup and hold on routed estimates
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin 10

# scan_en tree with its case lifted
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $report_dir/8_check_placement.rpt
check_supplies

estimate_parasitics -global_routing
report_stage 8_grt
report_hold 8_grt
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/8_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/8_hold_paths.rpt

# every overflowing gcell is one marker in the congestion report
set overflow 0
if {[file exists $congestion_report]} {
  set overflow [llength [regexp -all -inline -line {^violation type:} [exec cat $congestion_report]]]
}
set report [open $report_dir/8_grt.rpt a]
puts $report "overflow_gcells $overflow"
close $report
if {$overflow > 0} {
  error "global route leaves $overflow overflowing gcells, see $congestion_report"
}

write_db $design_dir/8_grt.odb
