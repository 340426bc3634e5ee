set design_input 7_cts.odb
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source $project_dir/scripts/stage_hold.tcl

check_macros

# The strip's narrow channels leave rail ends too far from a stack: in C1 the grid's second VDD strap
# keeps 2 um from the partitions and stands 2.27 um from the rails' west ends, where the tree's top
# buffers dropped 10.4 mV (1.49%), and C2's west VDD strap ends 0.11 um inside the channel, short of its
# rows, so a repair buffer at C2's west end dropped 11.6 mV (1.66%) on rails 5 um from their only stack.
# Once the tree is built, C1's westmost VDD column is moved to 1 um from the setup partition and C2's
# VDD column is copied to 1 um from the west bin partitions. Made in the grid stage, either change moved
# every legalized repair, and the global route overflowed C1.
proc copy_supply_column {net_name source target move} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set present {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict set present [$box getViaXY] 1
      }
    }
  }
  set copies {}
  set sources {}
  set shift [expr {$target - $source}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        if {$x != $source} continue
        lappend sources $box
        if {[dict exists $present [list $target $y]]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lappend copies [list $swire $via $target $y [$box getWireShapeType]]
      } elseif {[$box xMin] + [$box xMax] == 2 * $source} {
        lappend sources $box
        if {[dict exists $present [list $target [expr {([$box yMin] + [$box yMax]) / 2}]]]} continue
        lappend copies [list $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
          [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  foreach copy $copies {
    odb::dbSBox_create {*}$copy
  }
  if {$move} {
    foreach box $sources {
      odb::dbSBox_destroy $box
    }
  }
  puts [format "%s column at %.3f um %s to %.3f um (%d shapes)" $net_name [ord::dbu_to_microns $source] \
    [expr {$move ? "moved" : "copied"}] [ord::dbu_to_microns $target] [llength $copies]]
}

if {$level eq "binner" && $variant eq "strip"} {
  set bin_west {}
  set bin_east {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
      setup_partition { set setup_edge [$box xMax] }
      bin_partition {
        lappend bin_west [$box xMin]
        lappend bin_east [$box xMax]
      }
    }
  }
  set c1 [list $setup_edge [tcl::mathfunc::min {*}$bin_west]]
  set c2_west [tcl::mathfunc::min {*}$bin_east]
  set c2 [list $c2_west [tcl::mathfunc::min {*}[lmap x $bin_west {expr {$x > $c2_west ? $x : inf}}]]]

  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box dx] [$box dy] $net]
        }
      }
    }
  }

  # the westmost full-height VDD strap whose stacks land on a channel's rows, which keep a 0.54 um halo
  # from the partitions, and a place 1 um from the channel's west edge
  proc channel_column {straps channel} {
    lassign $channel west east
    set halo [ord::microns_to_dbu 0.54]
    set source {}
    foreach strap $straps {
      lassign $strap x width height net
      if {$net eq "VDD" && $height > [ord::microns_to_dbu 100.0] && $x - $width / 2 > $west + $halo &&
          $x + $width / 2 < $east - $halo && ($source eq "" || $x < $source)} {
        set source $x
        set source_width $width
      }
    }
    if {$source eq ""} {
      error "no VDD strap in the channel from [ord::dbu_to_microns $west] to [ord::dbu_to_microns $east] um"
    }
    # a short VDD strap that the grid put there for a rail piece under the north pins is taken as the place
    set target [expr {$west + [ord::microns_to_dbu 1.0]}]
    foreach strap $straps {
      lassign $strap x width height net
      if {$net eq "VDD" && abs($x - $target) < $source_width} {
        set target $x
      }
    }
    foreach strap $straps {
      lassign $strap x width height net
      if {$x != $target && $x != $source && abs($x - $target) < ($width + $source_width) / 2 + [ord::microns_to_dbu 0.2]} {
        error "the VDD strap at [ord::dbu_to_microns $target] um comes within 0.2 um of the strap at [ord::dbu_to_microns $x] um"
      }
    }
    return [list $source $target]
  }

  copy_supply_column VDD {*}[channel_column $straps $c1] 1
  copy_supply_column VDD {*}[channel_column $straps $c2] 0
}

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
