set design_input 9_route.odb
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source $project_dir/scripts/stage_hold.tcl

proc extract_for_timing {} {
  if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/extract.tcl]} {
    uplevel #0 source $::env(STAGE_HOOKS)/extract.tcl
  } else {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  }
}

# Hold at FF after routing, with the margin that the sign-off's own extraction may take. The top's
# gated trees behind the record queues' entry gates come out of routing up to 50 ps later than the
# clock tree stage saw them, and the paths into those entries have no logic to spare.
set hold_margin 8.0
extract_for_timing
set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "hold at ff after routing: %.1f ps" $worst]

set report [open $report_dir/9_eco_repair.rpt w]
if {$worst < $hold_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -skip_size_down
  detailed_placement

  # only the hold cells moved; their nets and the nets that they cut lose their wires
  set added {}
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
      continue
    }
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect

  set violation_report $report_dir/9_eco_drc.rpt
  detailed_route -output_drc $violation_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set violations 0
  if {[file exists $violation_report]} {
    set violations [llength [regexp -all -inline -line {^violation type:} [exec cat $violation_report]]]
  }
  puts $report "hold_cells [llength $added]"
  puts $report "nets_rerouted [dict size $touched]"
  puts $report "router_violations $violations"
  if {$violations > 0} {
    close $report
    write_db $design_dir/9_eco_violations.odb
    error "the hold ECO's route leaves $violations violations, see $violation_report"
  }
  extract_for_timing
}
puts $report [format "whs_ff_ns_before %.3f" [expr {$worst / 1000.0}]]
close $report

write_db $design_dir/9_eco.odb
report_stage 9_eco
report_hold 9_eco
