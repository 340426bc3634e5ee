# skew and insertion delay from the late rising arrival at each clock pin, with registers and
# macros counted apart so that a memory clocked off the register tree shows

proc clock_pin_spread {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  if {[llength $arrivals] == 0} {
    return {}
  }
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  list [llength $arrivals] $low $high [expr {$total / [llength $arrivals]}] [expr {$high - $low}]
}

proc report_clock_tree {file} {
  set macro_names [lmap inst [macro_instances] {$inst getName}]
  set report [open $file w]
  puts $report [format "%-8s %-9s %6s %9s %9s %9s %8s" clock sinks count min_ps max_ps mean_ps skew_ps]
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
      if {[get_name [get_property $pin instance]] ni $macro_names} {
        lappend registers $pin
      }
    }
    set macros {}
    foreach inst [macro_instances] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
          lappend macros [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    foreach group {registers macros} {
      set spread [clock_pin_spread [set $group]]
      if {$spread eq ""} {
        continue
      }
      lassign $spread count low high mean skew
      puts $report [format "%-8s %-9s %6d %9.1f %9.1f %9.1f %8.1f" $name $group $count $low $high $mean $skew]
      dict set figures $name $group [list $low $high $mean $skew]
    }
  }
  close $report
  foreach corner [sta::corners] {
    report_clock_latency -corner [$corner name] -digits 1 >> $file
    report_clock_skew -corner [$corner name] -digits 1 >> $file
  }
  puts [exec cat $file]
  return $figures
}

# alone on a saved stage, with LEVEL, DESIGN_DIR and STAGE_DB (7_cts.odb) set as for a layout stage
if {[info exists ::env(STAGE_DB)] && ![info exists design_input]} {
  set design_input $::env(STAGE_DB)
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
  set ::clock_tree_built 1
  read_constraints $design_dir/1_synth.sdc
  estimate_parasitics -placement
  report_clock_tree $report_dir/[file rootname $design_input]_clock_tree.rpt
}
