set design_input 9_eco.odb
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source $project_dir/scripts/stage_hold.tcl

# The routed repair can stop short of its hold margin where the rows are full, as in the base top's
# record queues, whose two gated branches of one queue stand up to 67 ps apart. There is no room for a
# delay cell there: placed alone, new cells went up to 62 um from their pins and broke the slew limit,
# and making room moved 2,000 cells. So the clock cells of those endpoints change threshold flavor
# instead, whose layouts differ only in the implant: the capture branch's cells get faster, the launch
# branch's slower, and the data path's cells slower. A change is kept only where the shortfall under
# hold_floor falls, the worst hold does not and setup keeps setup_keep.
set hold_floor 10.0
set setup_keep 20.0
set passes 3

if {![info exists ::env(STAGE_HOOKS)] || ![file exists $::env(STAGE_HOOKS)/extract.tcl]} {
  error "the hold patch needs the layout tool's hook extract.tcl in STAGE_HOOKS (tools/hooks/extract.tcl)"
}
source $::env(STAGE_HOOKS)/extract.tcl

# shift paths count too, as in the routed repair
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

proc flavor_swap {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavor] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set swapped $stem[lindex $order $index]
  if {[llength [get_lib_cells -quiet */$swapped]] == 0} {
    return ""
  }
  return $swapped
}

# the cells from a register's clock pin back to the clock port, nearest first
proc clock_cells {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} break
    lappend cells $cell
    set iterm "NULL"
    foreach input {A CLK} {
      set found [$cell findITerm $input]
      if {$found ne "NULL"} {
        set iterm $found
        break
      }
    }
  }
  return $cells
}

proc register_of {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  return $inst
}

proc hold_shortfall {floor} {
  set total 0.0
  foreach end [find_timing_paths -path_delay min -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + $floor - [get_property $end slack]}]
  }
  return $total
}

proc worst_ps {delay} {
  return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}

set report [open $report_dir/9_hold_patch.rpt w]
set shortfall [hold_shortfall $hold_floor]
set worst_hold [worst_ps min]
set worst_setup [worst_ps max]
puts $report [format "before shortfall %.2f worst_hold %.2f worst_setup %.2f" $shortfall $worst_hold $worst_setup]

set swaps 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  set kept 0
  set ends [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach end $ends {
    set capture [register_of [get_full_name [get_property $end endpoint]]]
    set launch [register_of [get_full_name [get_property $end startpoint]]]
    set capture_clock [expr {$capture eq "" ? {} : [clock_cells $capture]}]
    set launch_clock [expr {$launch eq "" ? {} : [clock_cells $launch]}]

    set candidates {}
    foreach point [lrange [get_property $end points] 1 end-1] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      lappend candidates [list $inst slower]
    }
    foreach inst $capture_clock {
      if {$inst ni $launch_clock} {
        lappend candidates [list $inst faster]
      }
    }
    foreach inst $launch_clock {
      if {$inst ni $capture_clock} {
        lappend candidates [list $inst slower]
      }
    }

    foreach candidate $candidates {
      lassign $candidate inst direction
      set master [[$inst getMaster] getName]
      set swapped [flavor_swap $master $direction]
      if {$swapped eq ""} continue
      replace_cell [get_cells [$inst getName]] $swapped
      set new_shortfall [hold_shortfall $hold_floor]
      set new_hold [worst_ps min]
      set new_setup [worst_ps max]
      if {$new_shortfall < $shortfall - 0.01 && $new_hold >= $worst_hold - 0.01
          && $new_setup >= min($worst_setup, $setup_keep)} {
        puts $report [format "pass %d %s %s to %s: shortfall %.2f worst_hold %.2f worst_setup %.2f" $pass \
          [$inst getName] $master $swapped $new_shortfall $new_hold $new_setup]
        set shortfall $new_shortfall
        set worst_hold $new_hold
        set worst_setup $new_setup
        incr kept
        incr swaps
      } else {
        replace_cell [get_cells [$inst getName]] $master
      }
    }
  }
  if {$kept == 0} break
}
puts $report [format "after shortfall %.2f worst_hold %.2f worst_setup %.2f swaps %d" $shortfall $worst_hold \
  $worst_setup $swaps]
close $report

unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
write_db $design_dir/9_hold.odb
report_stage 9_hold
report_hold 9_hold
