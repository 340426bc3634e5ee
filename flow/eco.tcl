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

# Registers that legalization moved after the clock tree was built can stand far from their leaf
# buffer: on the strip top a record queue register stood 57 um from its leaf, whose wire gave its clock
# pin 65 ps of slew at TT against the limit of 60, while a leaf of the same gated tree stood 12 um
# away. A register over the tree's cluster diameter from its leaf goes to the nearest leaf of the same
# parent net, if that one is nearer, and both nets are routed again.
proc rehome_far_sinks {reach_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL"} continue
    # the leaf buffers that hang on the same parent net
    set siblings {}
    foreach iterm [$input getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $buffer && [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
          lappend siblings $inst
        }
      }
    }
    if {[llength $siblings] == 0} continue
    lassign [$buffer getLocation] bx by
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance <= $reach} continue
      set best ""
      set best_distance $distance
      foreach sibling $siblings {
        lassign [$sibling getLocation] sx sy
        set d [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$d < $best_distance} {
          set best $sibling
          set best_distance $d
        }
      }
      if {$best ne ""} {
        lappend moves [list $iterm $net [[$best findITerm Y] getNet] $distance $best_distance]
      }
    }
  }
  set nets [dict create]
  foreach move $moves {
    lassign $move iterm from to distance best_distance
    $iterm disconnect
    $iterm connect $to
    dict set nets [$from getName] $from
    dict set nets [$to getName] $to
    puts [format "clock pin %s/%s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$from getName] [ord::dbu_to_microns $distance] [$to getName] \
      [ord::dbu_to_microns $best_distance]]
  }
  return [dict values $nets]
}

set far_nets [rehome_far_sinks 40.0]
if {[llength $far_nets] > 0} {
  global_route -start_incremental
  foreach net $far_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set violation_report $report_dir/9_eco_clock_drc.rpt
  detailed_route -output_drc $violation_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  if {[file exists $violation_report]
      && [regexp -line {^violation type:} [exec cat $violation_report]]} {
    write_db $design_dir/9_eco_violations.odb
    error "the clock pins' new routes leave violations, see $violation_report"
  }
}

# The layout tool's own repair of routed timing, where its hook gives it: setup at SS, hold at FF and
# the slew limits on extracted wires, in rounds that route and extract again and are undone where they
# lose.
if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/eco.tcl]} {
  source $::env(STAGE_HOOKS)/eco.tcl
  extract_for_timing
  set report [open $report_dir/9_eco_repair.rpt w]
  puts $report "clock_nets_rerouted [llength $far_nets]"
  close $report
  write_db $design_dir/9_eco.odb
  report_stage 9_eco
  report_hold 9_eco
} else {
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
}
