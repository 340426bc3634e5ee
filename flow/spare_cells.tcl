# island contents
# The kit has no two-input multiplexer: AO22 with one of the island's inverters on the select stands in.
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

set island_area 0
foreach {kind master_name count} [concat $spare_kinds [list tie $spare_tie 1]] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell $master_name is in no LEF of the kit"
  }
  set lib_cells [get_lib_cells -quiet $master_name]
  if {[llength $lib_cells] == 0} {
    error "spare cell $master_name is in no Liberty of the kit"
  }
  # the scan flops are barred from synthesis and repair, and the scan stage puts them in by hand
  if {$kind ne "flop" && [get_property [lindex $lib_cells 0] dont_use]} {
    error "spare cell $master_name is barred by set_dont_use"
  }
  set island_area [expr {$island_area + $count * double([$master getWidth]) * [$master getHeight]}]
}

# partitions
set bin_west {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    setup_partition {
      set setup_east [$box xMax]
      set setup_bottom [$box yMin]
    }
    bin_partition { lappend bin_west [$box xMin] }
  }
}
set west_edge [tcl::mathfunc::min {*}$bin_west]

# placeable area as boxes of whole rows
set rows_by_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set open_boxes {}
set row_boxes {}
foreach y [lsort -integer [dict keys $rows_by_y]] {
  set next {}
  foreach segment [dict get $rows_by_y $y] {
    lassign $segment x0 x1 y1
    set key "$x0 $x1"
    if {[dict exists $open_boxes $key] && [lindex [dict get $open_boxes $key] 3] == $y} {
      dict set next $key [lreplace [dict get $open_boxes $key] 3 3 $y1]
    } else {
      dict set next $key [list $x0 $y $x1 $y1]
    }
  }
  dict for {key box} $open_boxes {
    if {![dict exists $next $key] || [lindex [dict get $next $key] 1] != [lindex $box 1]} {
      lappend row_boxes $box
    }
  }
  set open_boxes $next
}
lappend row_boxes {*}[dict values $open_boxes]

# C1 is full, and the rows west of the setup partition hold the triangle inputs' repair cells, so no
# island stands beside the setup partition. The registers there are served from C1's south end.
set island_boxes {}
foreach box $row_boxes {
  lassign $box x0 y0 x1 y1
  if {!($x1 <= $west_edge && $y1 > $setup_bottom)} {
    lappend island_boxes $box
  }
}

proc nearest_point {x y boxes} {
  set best {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $px $py $box]
    }
  }
  lrange $best 1 3
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_merge\.g_queue\[\d+\]\.u_queue\.} $name]} {
    return record_queues
  }
  if {[regexp {^(u_[a-z_]+)[.\[]} $name -> unit]} {
    return $unit
  }
  return top
}

# registers where legalization will take them, in buckets of 4 um
set reach [ord::microns_to_dbu 30.0]
set bucket [ord::microns_to_dbu 4.0]
set registers {}
set register_points {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lassign [nearest_point [$box xCenter] [$box yCenter] $row_boxes] x y row_box
  lappend registers [list $inst $x $y]
  if {$row_box in $island_boxes} {
    dict lappend register_points "[expr {$x / $bucket}] [expr {$y / $bucket}]" $x $y
  }
}
set buckets {}
dict for {key points} $register_points {
  set weight [expr {[llength $points] / 2}]
  set sum_x 0
  set sum_y 0
  foreach {x y} $points {
    incr sum_x $x
    incr sum_y $y
  }
  lassign [nearest_point [expr {$sum_x / $weight}] [expr {$sum_y / $weight}] $island_boxes] x y
  dict set buckets $key [list $x $y $weight]
}

# Islands by greedy cover, within 30 um (Manhattan) of every register outside C1: C1's south end
# first, then wherever the most registers are still out of reach.
proc out_of_reach {points x y} {
  dict filter $points script {key point} {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > $::reach}
  }
}
set islands [list [lrange [nearest_point [expr {($setup_east + $west_edge) / 2}] $setup_bottom $island_boxes] 0 1]]
set uncovered [out_of_reach $buckets {*}[lindex $islands 0]]
while {[dict size $uncovered] > 0} {
  set best_weight 0
  dict for {key candidate} $buckets {
    lassign $candidate candidate_x candidate_y
    set weight 0
    dict for {other point} $uncovered {
      lassign $point x y count
      if {abs($x - $candidate_x) + abs($y - $candidate_y) <= $reach} {
        incr weight $count
      }
    }
    if {$weight > $best_weight} {
      set best_weight $weight
      set best [list $candidate_x $candidate_y]
    }
  }
  lappend islands $best
  set uncovered [out_of_reach $uncovered {*}$best]
}

# at most 1% of the top's standard cell area
set spare_area [expr {[llength $islands] * $island_area}]
puts [format "spare islands %d, %.2f um2 against %.1f um2 of standard cells" [llength $islands] \
  [expr {$spare_area / 1e6}] [expr {$cell_area / 1e6}]]
if {$spare_area > 0.01 * $cell_area} {
  error "[llength $islands] spare islands would take more than 1% of the top's standard cell area"
}

# the port at the root of a register's clock, ahead of its gates
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  return $net
}

proc nearest_register {x y} {
  set best {}
  foreach entry $::registers {
    lassign $entry inst register_x register_y
    set gap [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $inst $gap]
    }
  }
  lindex $best 0
}

# sites that fixed cells (taps and row ends) hold, by row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    error "the layout has a hard placement blockage, which the spare site search does not read"
  }
}

proc row_gaps {row} {
  set box [$row getBBox]
  set spans {}
  if {[dict exists $::occupied [$box yMin]]} {
    set spans [lsort -integer -index 0 [dict get $::occupied [$box yMin]]]
  }
  set gaps {}
  set x [$box xMin]
  foreach span $spans {
    lassign $span a b
    if {$b <= $x || $a >= [$box xMax]} continue
    if {$a > $x} {
      lappend gaps [list $x $a]
    }
    set x [expr {max($x, $b)}]
  }
  if {$x < [$box xMax]} {
    lappend gaps [list $x [$box xMax]]
  }
  return $gaps
}

# Spares go to free sites of their island's rows, nearest its centre first, and stay movable until the
# placement stage has legalized them with the logic around them.
proc place_spare {inst x y box} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] == $box_x0 && [$row_box xMax] == $box_x1 && [$row_box yMin] >= $box_y0 &&
        [$row_box yMax] <= $box_y1} {
      lappend rows [list [expr {abs([$row_box yMin] + $::row_height / 2 - $y)}] $row]
    }
  }
  set best ""
  foreach candidate [lsort -integer -index 0 $rows] {
    lassign $candidate dy row
    if {$best ne "" && $dy >= [lindex $best 0]} break
    foreach gap [row_gaps $row] {
      lassign $gap a b
      if {$b - $a < $width} continue
      set left [expr {$box_x0 + round(($x - $width / 2 - $box_x0) / double($::site_width)) * $::site_width}]
      set left [expr {min(max($left, $a), $b - $width)}]
      set cost [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $left [[$row getBBox] yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  dict lappend ::occupied $bottom [list $left [expr {$left + $width}]]
}

# Every gate, tie cell and tie net is dont_touch, so that repair leaves them. The flop is not, because
# the clock tree builder refuses a dont_touch sink. It is a scan flop, whose scan input the stitch stage
# joins to the nearest chain, so that scan stays full, and it hangs on the ungated root clock of the
# nearest register with its D tied, so that its checks have a clock.
set report [open $report_dir/5_spare_cells.rpt w]
puts $report "island x_um y_um cells clock nearest_unit"
set index 0
foreach island $islands {
  lassign [nearest_point {*}$island $island_boxes] x y box
  set prefix [format spare_%02d $index]

  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  set cells [list $tie]

  set nearest [nearest_register $x $y]
  set clock [clock_root [[$nearest findITerm CLK] getNet]]
  foreach {kind master_name count} $spare_kinds {
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_${kind}_$number]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock }
          SE { $iterm connect [[$block findBTerm scan_en] getNet] }
          SI {
            # tied apart, since the stitch stage takes the scan input off this net for its chain
            set scan_tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${prefix}_tie_[expr {$number + 1}]]
            set scan_low [odb::dbNet_create $block ${prefix}_low_[expr {$number + 1}]]
            [$scan_tie findITerm L] connect $scan_low
            $iterm connect $scan_low
            lappend cells $scan_tie
          }
          default { $iterm connect $low }
        }
      }
      if {$kind eq "flop"} {
        [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${kind}_${number}_q]
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  $low setDoNotTouch 1

  foreach inst $cells {
    place_spare $inst $x $y $box
  }

  puts $report [format "%s %.3f %.3f %d %s %s" $prefix [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [llength $cells] [$clock getName] [unit_of [$nearest getName]]]
  incr index
}
close $report
puts [exec cat $report_dir/5_spare_cells.rpt]
global_connect

check_constraints $report_dir/5_spare_check_setup.rpt
