# laypnr's repair of routed timing for the ECO stage (flow/eco.tcl): setup at SS with 5 ps in hand, or
# the stage's own setup_margin, and hold at FF with 15 ps, slew and capacitance limits, in rounds that
# route and extract again and are undone where they lose. It then checks the route. Every net is
# extracted exactly: the selective extraction read a packet net's slew 2% low, under the limit that
# sign-off found it over.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
repair_routed_timing -setup_margin [expr {[info exists ::setup_margin] ? $::setup_margin : 5}] -hold_margin 15 \
  -extract_args {-for_timing -exact} \
  -route_args {-bottom_routing_layer M2 -top_routing_layer M7} -skip_antennas
drt::check_drc -output_file $report_dir/9_eco_drc.rpt
if {[file exists $report_dir/9_eco_drc.rpt]
    && [regexp -line {^violation type:} [exec cat $report_dir/9_eco_drc.rpt]]} {
  write_db $design_dir/9_eco_violations.odb
  error "the routed repair leaves violations, see $report_dir/9_eco_drc.rpt"
}
