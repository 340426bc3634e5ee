set design_input 9_route.odb
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source $project_dir/scripts/stage_hold.tcl

# The layout tool's own repair of routed timing ends this stage: setup at SS, hold at FF and the slew limits
# on extracted wires, in rounds that route and extract again and are undone where they lose. It comes from a
# hook, since the open tools' repair here timed the routed database without its extracted wires.
foreach hook {eco.tcl extract.tcl} {
  if {![info exists ::env(STAGE_HOOKS)] || ![file exists $::env(STAGE_HOOKS)/$hook]} {
    error "the ECO stage needs the layout tool's hook $hook in STAGE_HOOKS (tools/hooks/$hook)"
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

# routed timing repair
# The repair also sees scan_en's paths to the registers' enables, whose case analysis hides them: left
# out, the shift mode's hold into u_broadcast.pkt_valid came to 7.4 ps at sign-off. Setup is repaired to
# 20 ps, since sign-off read the first layouts 3 to 20 ps away from this stage's own figure, and 0.2 ps
# on axi_wready into the AXI master's beat gate where this stage read 11 ps.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set setup_margin 20
# The strip's planned packet repeaters are open to the repair here, since one wire over u_bin2 gave
# u_bin3's pin 0.327 ns of slew against 0.32, which the repair could not mend on a kept net.
if {$level eq "binner" && $variant eq "strip"} {
  unset_dont_touch [concat [get_cells packet_*_repeater_*] [get_nets {packet_north_* packet_south_*}]]
}
source $::env(STAGE_HOOKS)/eco.tcl
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
source $::env(STAGE_HOOKS)/extract.tcl
set report [open $report_dir/9_eco_repair.rpt w]
puts $report "clock_nets_rerouted [llength $far_nets]"
close $report
write_db $design_dir/9_eco.odb
report_stage 9_eco
report_hold 9_eco
