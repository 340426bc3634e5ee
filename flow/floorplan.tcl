set design_input 1_synth.v
source [file join [file dirname [info script]] common.tcl]

check_constraints $report_dir/2_check_setup.rpt

# site and row grid
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc sites {length} {
  expr {int(round($length / $::site_width))}
}
proc rows {length} {
  expr {int(round($length / $::row_height))}
}
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
# the memories' pins sit on the M4 track step from their origin, so a memory's y is rounded
# down to that step, or the router finds no way into its pins
proc on_m4_tracks {y} {
  set block [ord::get_db_block]
  set tracks [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  ord::dbu_to_microns [expr {[ord::microns_to_dbu $y] / $step * $step}]
}

# drops the sites of every row between y0 and y1 that lie between x0 and x1
proc cut_row_spans {y0 y1 x0 x1} {
  set block [ord::get_db_block]
  set low [ord::microns_to_dbu $x0]
  set high [ord::microns_to_dbu $x1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [ord::microns_to_dbu $y0] || [$box yMax] > [ord::microns_to_dbu $y1]} continue
    if {[$box xMax] <= $low || [$box xMin] >= $high} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set pieces [list [list [$box xMin] $low] [list $high [$box xMax]]]
    odb::dbRow_destroy $row
    foreach piece $pieces {
      lassign $piece from to
      set count [expr {($to - $from) / $width}]
      if {$count > 0} {
        odb::dbRow_create $block ${name}_$from $site $from $y $orient HORIZONTAL $count $width
      }
    }
  }
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc instances_of {master} {
  lmap inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $master} continue
    set inst
  }
}

# outline, sized from the placed cell area for 56% in the bin partition and 51% and 56% in the setup partition
set bin_outline {141.966 77.22}
set setup_widths {base 33.642 strip 30.618}
# The strip takes C1 and C2 down from 9.99 and 9.666 um. Split evenly (7.83 and 7.938 um after
# rounding), C1 overflowed its global route by 426 gcells and C2 by 6 (run 38), since C1 carries the
# header besides the packet, so C1 keeps 8.262 um and C2 7.506 um.
set c1_widths {base 9.99 strip 8.4}
# The strip's second layout stands its setup partition 0.432 um off the west edge, not 1.296 um, and gives
# C1 the difference: its header and packet filled 96.7% of C1's rows (run 42), and the gap's rows held
# only 35 um2 of cells.
set setup_gaps {base 1.08 strip 1.08}
if {$level eq "binner" && $variant eq "strip"} {
  set c1_widths {base 9.99 strip 9.264}
  set setup_gaps {base 1.08 strip 0.3}
}
# the north pins keep the span over C1 that both revisions share, as a strip C1 of 150 sites set it
set north_c1_width 8.1
set south_strip_height 9.99
set west_gap 1.08
set middle_channel_height 8.1
set setup_rows [expr {2 * [rows [lindex $bin_outline 1]] + [rows $middle_channel_height]}]
switch $level {
  bin_partition {
    set core_sites [sites [lindex $bin_outline 0]]
    set core_rows [rows [lindex $bin_outline 1]]
  }
  setup_partition {
    set core_sites [sites [dict get $setup_widths $variant]]
    set core_rows $setup_rows
  }
  binner {
    lassign [master_size bin_partition] bin_width bin_height
    lassign [master_size setup_partition] setup_width setup_height
    set bin_sites [sites $bin_width]
    set bin_rows [rows $bin_height]

    # the base die is the sum of its columns; the strip cuts 2% of it, rounded up to whole sites
    set base_sites [expr {[sites $west_gap] + [sites [dict get $setup_widths base]] + 2 * [sites [dict get $c1_widths base]] + 2 * $bin_sites}]
    set strip_cut [expr {int(ceil(0.02 * $base_sites))}]
    set core_sites [dict get [list base $base_sites strip [expr {$base_sites - $strip_cut}]] $variant]
    set channel_c1 [expr {[sites [dict get $c1_widths $variant]] * $site_width}]
    set setup_x [expr {[sites [dict get $setup_gaps $variant]] * $site_width}]
    set channel_c2 [expr {($core_sites - [sites [dict get $setup_gaps $variant]] - [sites $setup_width] - 2 * $bin_sites) * $site_width - $channel_c1}]

    set core_rows [expr {[rows $south_strip_height] + 2 * $bin_rows + [rows $middle_channel_height]}]
    set south_strip [expr {[rows $south_strip_height] * $row_height}]
    set middle_channel [expr {[rows $middle_channel_height] * $row_height}]
    if {[rows $setup_height] != $core_rows - [rows $south_strip_height]} {
      error "setup partition is [format %.2f $setup_height] um tall, the floorplan wants [format %.2f [expr {($core_rows - [rows $south_strip_height]) * $row_height}]]"
    }
  }
}
set die_width [expr {$core_sites * $site_width}]
set die_height [expr {$core_rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_layer_range

# macros
set macro_halo [dict get {bin_partition {2.16 1.08} setup_partition {2.16 1.08} binner {0.54 0.27}} $level]
switch $level {
  bin_partition {
    # banks at the north and south edges, write pins west toward the tester and crossbar,
    # read pins east toward the coders and the record merge in the south-east corner
    set banks [instances_of sram_1r1w_128x64_mask]
    if {[llength $banks] != 4} {
      error "expected 4 banks, found [llength $banks]"
    }
    lassign [master_size sram_1r1w_128x64_mask] bank_width bank_height

    # the tester takes the west 34 um, and 14 um between the columns leave rows
    # for the write side of the east banks
    # the east column is a whole number of M5 strap periods (5.4 um) east of the west one, so that
    # no strap lies over its read pins, as one did 14 um away
    set column_x [list [expr {[sites 34.0] * $site_width}]]
    lappend column_x [expr {[lindex $column_x 0] + 5.4 * round(($bank_width + 14.0) / 5.4)}]
    set row_y [list [on_m4_tracks [expr {$die_height - $bank_height}]] 0.0]
    foreach bank $banks index {0 1 2 3} {
      place_macro -macro_name [$bank getName] -orientation R0 -exact \
        -location [list [lindex $column_x [expr {$index % 2}]] [lindex $row_y [expr {$index / 2}]]]
    }
  }
  setup_partition {
    # the two halves of the triangle FIFO stacked at mid-height next to the west input edge,
    # write pins toward the input register and read pins toward the setup pipeline
    set fifo [instances_of sram_1r1w_64x64]
    if {[llength $fifo] != 2} {
      error "expected 2 FIFO macros, found [llength $fifo]"
    }
    lassign [master_size sram_1r1w_64x64] fifo_width fifo_height
    # the pins at both edges fall between the M5 straps, which run every 2.7 um from x = 1.29 um
    set fifo_x [expr {[sites 5.2] * $site_width}]
    set fifo_y [expr {[rows [expr {$die_height / 2 - $fifo_height - 2.0}]] * $row_height}]
    foreach macro $fifo {
      place_macro -macro_name [$macro getName] -orientation R0 -exact -location [list $fifo_x [on_m4_tracks $fifo_y]]
      set fifo_y [expr {[rows [expr {$fifo_y + $fifo_height + 4.0}]] * $row_height}]
    }
  }
  binner {
    set setup [instances_of setup_partition]
    set bins [instances_of bin_partition]
    if {[llength $setup] != 1 || [llength $bins] != 4} {
      error "expected one setup and four bin partitions"
    }
    # Blocks keep their pins on the M4 and M5 track step (48 nm) from their origin, so each block's
    # origin lies on that step too, or the top's router finds no access point to any of their pins
    # (DRT-0073). In x it also lies on the site grid, which makes a step of 432 nm. Each origin is
    # rounded down from the channel before it, so no channel grows.
    set track_dbu [expr {[lindex [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX] 1] \
      - [lindex [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX] 0]}]
    set site_dbu [ord::microns_to_dbu $site_width]
    set step_x [ord::dbu_to_microns [expr {$site_dbu * $track_dbu / [gcd $site_dbu $track_dbu]}]]
    set step_y [ord::dbu_to_microns $track_dbu]
    proc round_down {value step} {
      expr {floor($value / $step + 1e-6) * $step}
    }

    # the setup partition stands off the west edge, so that the triangle ports can face its pins
    set setup_x [expr {ceil($setup_x / $step_x - 1e-6) * $step_x}]
    set south_row [round_down $south_strip $step_y]
    place_macro -macro_name [[lindex $setup 0] getName] -orientation R0 -exact -location [list $setup_x $south_row]

    # u_bin0 and u_bin1 north of the middle channel, u_bin2 and u_bin3 south of it
    set column_x [list [round_down [expr {$setup_x + $setup_width + $channel_c1}] $step_x]]
    lappend column_x [round_down [expr {[lindex $column_x 0] + $bin_width + $channel_c2}] $step_x]
    set row_y [list [round_down [expr {$south_row + $bin_height + $middle_channel}] $step_y] $south_row]
    foreach bin $bins index {0 1 2 3} {
      place_macro -macro_name [$bin getName] -orientation R0 -exact \
        -location [list [lindex $column_x [expr {$index % 2}]] [lindex $row_y [expr {$index / 2}]]]
    }
    set channel_c1 [expr {[lindex $column_x 0] - $setup_x - $setup_width}]
    set channel_c2 [expr {[lindex $column_x 1] - [lindex $column_x 0] - $bin_width}]
    set middle_channel [expr {[lindex $row_y 0] - $south_row - $bin_height}]
    set south_strip $south_row

    # staging memories in the south strip 8 um east of the base revision's C2, pins up; the strip
    # revision keeps them there, and so keeps the AXI ports beside them
    set staging [instances_of sram_1r1w_64x64_wide]
    lassign [master_size sram_1r1w_64x64_wide] staging_width staging_height
    set base_c2_end [expr {$west_gap + [dict get $setup_widths base] + 2 * [dict get $c1_widths base] + $bin_width}]
    set staging_x [round_down [expr {$base_c2_end + 8.0}] $step_x]
    set staging_first $staging_x
    foreach macro $staging {
      place_macro -macro_name [$macro getName] -orientation R0 -exact -location [list $staging_x 0.0]
      set staging_x [round_down [expr {$staging_x + $staging_width + 2.0}] $step_x]
    }
    # no rows in the middle channel west of C2, which the packet to u_bin1 and u_bin3 fills. The gap
    # west of the setup partition keeps its rows for the triangle ports' hold cells.
    set middle_y0 [expr {$south_strip + $bin_height}]
    set middle_x0 [expr {$setup_x + $setup_width + $channel_c1}]
    cut_row_spans $middle_y0 [expr {$middle_y0 + $middle_channel}] $middle_x0 [expr {$middle_x0 + $bin_width}]
    # No cells in the bottom row under the AXI ports, nor in the top row under the clock, reset and scan
    # ports: their M5 pins stand on the die's edge, where those rows' rails take their vias. The bottom
    # rail there dropped 62 mV (8.9%) without them, and the top one 10.7 mV (1.5%).
    cut_row_spans 0.0 $row_height [round_down [expr {$staging_first - 101.0}] $step_x] \
      [round_down [expr {$staging_first - 52.0}] $step_x]
    set north_from [expr {([sites $west_gap] + [sites [dict get $setup_widths base]]) * $site_width + 0.4}]
    set north_to [expr {([sites $west_gap] + [sites [dict get $setup_widths strip]] + [sites $north_c1_width]) * $site_width - 0.4}]
    cut_row_spans [expr {$die_height - $row_height}] $die_height [round_down [expr {$north_from - 1.0}] $step_x] \
      [expr {ceil(($north_to + 1.0) / $step_x) * $step_x}]

    puts [format "channels: C1 %.3f um, C2 %.3f um, middle %.3f um, south strip %.3f um" \
      $channel_c1 $channel_c2 $middle_channel $south_strip]
  }
}
foreach macro [macro_instances] {
  $macro setPlacementStatus FIRM
}

# rows, end caps and taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

global_connect

# pins
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# spread ports in order over a stretch of one die edge, one per free track
proc place_on_edge {names edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$edge in {left right}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set low [ord::microns_to_dbu [expr {min($from, $to)}]]
  set high [ord::microns_to_dbu [expr {max($from, $to)}]]
  set free [lmap track $tracks {
    if {$track < $low || $track > $high} continue
    set track
  }]
  if {$from > $to} {
    set free [lreverse $free]
  }
  set count [llength $names]
  if {2 * $count > [llength $free]} {
    error "$count pins do not fit $edge $from-$to on $layer"
  }
  set step [expr {double([llength $free] - 1) / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    set track [ord::dbu_to_microns [lindex $free [expr {int(round($index * $step))}]]]
    incr index
    switch $edge {
      left { set location [list [ord::dbu_to_microns [$die xMin]] $track] }
      right { set location [list [ord::dbu_to_microns [$die xMax]] $track] }
      bottom { set location [list $track [ord::dbu_to_microns [$die yMin]]] }
      top { set location [list $track [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

switch $level {
  bin_partition {
    # packets and control on the west edge, control in the middle for the clock root
    set middle [expr {$die_height / 2}]
    set packet [ports pkt_valid pkt_data*]
    set half [expr {[llength $packet] / 2}]
    place_on_edge [lrange $packet 0 [expr {$half - 1}]] left M4 [expr {$die_height - 1.0}] [expr {$middle + 3.0}]
    place_on_edge [lrange $packet $half end] left M4 [expr {$middle - 3.0}] 1.0
    place_on_edge [ports pkt_credit clk rst_n scan_en scan_in* scan_out* partition_index*] \
      left M4 [expr {$middle + 2.5}] [expr {$middle - 2.5}]

    # records on the south edge, east of the banks
    set east_bank [lindex [instances_of sram_1r1w_128x64_mask] end]
    set records_from [expr {[ord::dbu_to_microns [[$east_bank getBBox] xMax]] + [lindex $macro_halo 0] + 1.0}]
    place_on_edge [ports rec_valid rec_data* rec_credit] bottom M5 $records_from [expr {$die_width - 1.0}]
  }
  setup_partition {
    # triangles in on the west edge, packets and credits out on the east edge toward C1
    place_on_edge [ports tri_valid tri_data* tri_ready] left M4 [expr {$die_height - 6.0}] 6.0
    set middle [expr {$die_height / 2}]
    set packet [ports pkt_valid pkt_data*]
    set half [expr {[llength $packet] / 2}]
    place_on_edge [lrange $packet 0 [expr {$half - 1}]] right M4 [expr {$die_height - 1.0}] [expr {$middle + 4.0}]
    place_on_edge [lrange $packet $half end] right M4 [expr {$middle - 4.0}] 12.0
    place_on_edge [ports pkt_credit* clk rst_n scan_en scan_in* scan_out*] \
      right M4 [expr {$middle + 3.5}] [expr {$middle - 3.5}]

    # primitive IDs and static configuration on the south edge, toward the south strip,
    # within the strip revision's width so both revisions put them in the same place
    place_on_edge [ports prim_* cfg_*] bottom M5 2.0 [expr {[sites [dict get $setup_widths strip]] * $site_width - 2.0}]
  }
  binner {
    # triangles enter at u_setup's own west pins, on the same tracks
    set setup [lindex [instances_of setup_partition] 0]
    set setup_y [ord::dbu_to_microns [lindex [$setup getOrigin] 1]]
    foreach name [ports tri_*] {
      set mterm [[$setup getMaster] findMTerm $name]
      set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
      set y [expr {$setup_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      place_pin -pin_name $name -layer M4 -location [list 0.0 $y] -force_to_die_boundary
    }

    # AXI on the south edge 53 um west of the staging memories, under the master. Right beside them,
    # the master, the memories' pins and C2's mouth met in the same gcells
    set staging_start [ord::dbu_to_microns [[[lindex [instances_of sram_1r1w_64x64_wide] 0] getBBox] xMin]]
    place_on_edge [ports axi_aw* axi_w* axi_b*] bottom M5 [expr {$staging_start - 100.0}] [expr {$staging_start - 53.0}]

    # east edge within the south strip, the ring below the sideband; the strip keeps these heights
    place_on_edge [ports ring_in_*] right M4 0.4 5.2
    place_on_edge [ports ring_out_*] right M6 0.4 6.7
    place_on_edge [ports cp_*] right M4 6.9 [expr {$south_strip - 0.4}]

    # clocks, resets and scan on the north edge where C1 of both revisions overlaps
    place_on_edge [ports clk ring_clk rst_n ring_rst_n scan_en scan_in*] top M5 $north_from $north_to
    place_on_edge [ports scan_out*] top M7 $north_from $north_to
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_db $design_dir/2_floorplan.odb
