set design_input 2_floorplan.odb
source [file join [file dirname [info script]] common.tcl]

proc supply_layers {master_name} {
  set layers {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
  }
  return $layers
}

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set memories {}
foreach inst [macro_instances] {
  set master [[$inst getMaster] getName]
  if {[string match sram_* $master] && $master ni $memories} {
    lappend memories $master
  }
}

if {$level ne "binner"} {
  # rails on M1 and M2, M5 and M6 straps, and the M6 straps are the partition's supply pins.
  # The M2 rails give the rails' V1 cuts their end caps: with M1 rails alone, V1 arrays under the straps
  # stood within 30 nm of the flops' own V1 corners (V1.S.3 in the kit's deck)
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
  add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # the core straps run over the memories, which block only up to M4, and drop onto their pins
  foreach memory $memories {
    define_pdn_grid -name $memory -voltage_domains CORE -macro -cells $memory
    foreach layer [supply_layers $memory] {
      if {$layer ne "M5"} {
        add_pdn_connect -grid $memory -layers [list $layer M5]
      }
    }
    add_pdn_connect -grid $memory -layers {M5 M6}
  }
} else {
  # M8 and M9 mesh, M7 straps down to the rails of the channels and the south strip
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  # a stability run moves the M7 straps east by M7_STRAP_SHIFT um, which touches no timing but moves every
  # placement and route after this stage
  set m7_offset 1.35
  if {[info exists ::env(M7_STRAP_SHIFT)] && $::env(M7_STRAP_SHIFT) ne ""} {
    set m7_offset [expr {1.35 + $::env(M7_STRAP_SHIFT)}]
  }
  add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset $m7_offset

  # A channel between partitions as narrow as the strip's (7.8 um) can hold a single M7 strap of one net,
  # whose rails then run up to 4.5 um from their only stack. Both static drop misses of the strip stood at
  # such a rail end (1.9% and 2.3%), so the channel gets a second strap of that net. It keeps 2 um from
  # the partitions' edges: a stack column beside their pins took the global route from 696 overflowing
  # tracks to 2,322.
  set strap_width 0.544
  set reach 2.7
  set edge_room 2.0
  set partition_spans {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] in [dict keys $abstract_dirs]} {
      set box [$inst getBBox]
      lappend partition_spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  set partition_spans [lsort -real -index 0 -unique $partition_spans]
  set regular [dict create VSS $m7_offset VDD [expr {$m7_offset + 2.7}]]
  set channel_straps 0
  foreach left [lrange $partition_spans 0 end-1] right [lrange $partition_spans 1 end] {
    set west [lindex $left 1]
    set east [lindex $right 0]
    if {$east <= $west || $east - $west > 15.0} continue
    set centers {}
    dict for {net first} $regular {
      for {set x $first} {$x < $east} {set x [expr {$x + 5.4}]} {
        if {$x > $west} {
          lappend centers [list $x $net]
        }
      }
    }
    foreach net {VDD VSS} {
      set own [lmap center $centers {if {[lindex $center 1] ne $net} continue; lindex $center 0}]
      foreach end [list [expr {$west + 0.6}] [expr {$east - 0.6}]] step {0.054 -0.054} {
        if {[tcl::mathfunc::min {*}[lmap x $own {expr {abs($x - $end)}}]] <= $reach} continue
        # the first place from that end that keeps clear of the edges and of the other straps
        set start [expr {$step > 0 ? $west + $edge_room : $east - $edge_room}]
        for {set x $start} {$x > $west + $edge_room - 0.01 && $x < $east - $edge_room + 0.01} {set x [expr {$x + $step}]} {
          set clear 1
          foreach center $centers {
            if {abs([lindex $center 0] - $x) < $strap_width + 0.4} {
              set clear 0
            }
          }
          if {$clear} break
        }
        if {!$clear} {
          error "no room for a $net strap in the channel from $west to $east um"
        }
        add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch 5.4 -nets $net -offset $x \
          -number_of_straps 1
        lappend centers [list $x $net]
        lappend own $x
        incr channel_straps
        puts [format "%s strap at %.3f um in the channel from %.3f to %.3f um" $net $x $west $east]
      }
    }
  }
  puts "$channel_straps M7 straps added in the channels"
  # M8 every 10.8 um, so that no M7 strap runs far to it: at 21.6 um the channels' rails dropped 1.9%
  add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 5.4
  add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 5.4
  # Each stack keeps its metal at minimum width. Its wide pads under every M7 strap closed tracks
  # beside each rail, and the global route overflowed by 2,511 tracks against 889. The V6 cuts stand
  # 78 nm apart, since the LEF allows 34 nm and the deck wants 45 (V6.S.1-2-3).
  add_pdn_connect -grid core -layers {M1 M7} -cut_pitch 0.078 -min_width_layers {M2 M3 M4 M5 M6}
  add_pdn_connect -grid core -layers {M7 M8}
  # default via arrays between M8 and M9 break the layout checks
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # the partitions' M6 pins meet the M7 straps; default V6 arrays are too dense
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {bin_partition setup_partition}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

  # staging memories: their M4 rails straight up to the M7 straps, since straps of their own crossed
  # the signal pins along the memories' north edges (ten shorts)
  foreach memory $memories {
    define_pdn_grid -name $memory -voltage_domains CORE -macro -cells $memory
    add_pdn_connect -grid $memory -layers {M4 M7} -cut_pitch 0.078 -min_width_layers {M5 M6}
  }
}

pdngen
check_supplies floorplan

# A partition routes signals on M6 only over its memories and beside their pin edges, where their pins
# need it, and leaves the rest of M6, less its own straps, to the top. The bin partition routed on M2
# to M5 alone stopped at 2,294 violations at its banks' pin edges.
if {$level ne "binner"} {
  set m6 [[$block getTech] findLayer M6]
  set die [$block getDieArea]
  set kept [memory_m6_boxes]

  # the die cut into columns at the kept boxes' edges, and each column into rows at theirs
  set xs [list [$die xMin] [$die xMax]]
  foreach box $kept {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set ys [list [$die yMin] [$die yMax]]
    foreach box $kept {
      lassign $box left bottom right top
      if {$left <= $x0 && $right >= $x1} {
        lappend ys $bottom $top
      }
    }
    set ys [lsort -integer -unique $ys]
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set inside 0
      foreach box $kept {
        lassign $box left bottom right top
        if {$left <= $x0 && $right >= $x1 && $bottom <= $y0 && $top >= $y1} {
          set inside 1
        }
      }
      if {!$inside} {
        odb::dbObstruction_create $block $m6 $x0 $y0 $x1 $y1
      }
    }
  }
  puts "[llength [$block getObstructions]] M6 blockages outside the memories"
}

write_db $design_dir/3_pdn.odb
