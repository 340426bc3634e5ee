set design_input 4_scan.odb
source [file join [file dirname [info script]] common.tcl]

check_constraints $report_dir/5_check_setup.rpt
check_macros

# the partitions' cells spread to about 60% so the crossbar and bank pins keep room for wires.
# The top's logic is packed tighter, since spread evenly along the channels its header, merge and packer
# ran their paths across the die
set density [dict get {bin_partition 0.62 setup_partition 0.62 binner 0.9} $level]

# The top's header and broadcast are held west, in C1 and the south strip below the setup partition and
# u_bin2's west end, and the rest of its logic east of them, so that only the ID beats cross the south
# strip. Synthesis names every cell after its module. A cell of no region would need rows outside all of
# them, so every movable cell joins one.
if {$level eq "binner"} {
  proc inst_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  lassign [inst_box u_setup] setup_x0 setup_y0 setup_x1 setup_y1
  lassign [inst_box u_bin0] bin0_x0 bin0_y0 bin0_x1 bin0_y1
  lassign [inst_box u_bin1] bin1_x0 bin1_y0 bin1_x1 bin1_y1
  lassign [inst_box u_bin2] bin2_x0 bin2_y0 bin2_x1 bin2_y1
  set die [[ord::get_db_block] getDieArea]

  # The west region reaches east along the south strip until its cells fill 70% of it. At 15 um past
  # u_bin2's west end, the strip's narrower C1 left them 84% of C1 and 94% of the south strip, and the
  # global route overflowed there by 7,054 tracks.
  set west_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^\\?u_(header|broadcast)[.\[]} [$inst getName]] && ![$inst isFixed]} {
      set master [$inst getMaster]
      set west_area [expr {$west_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set c1_area [expr {double($bin0_x0 - $setup_x1) * ([$die yMax] - $setup_y0)}]
  # The strip's C1 also holds the setup packet's drivers and repeaters, 115 um2, and its rows were 96.7%
  # full after repair (run 42), so its region reaches along the south strip as if C1 held 65% of its
  # area. At 75% C1 kept 18 gcells over the global route's capacity in one layout, and at half the units
  # east of it crowded the south strip, whose global route overflowed by some 900 gcells.
  if {$variant eq "strip"} {
    set c1_area [expr {0.65 * $c1_area}]
  }
  set south_reach [expr {int(($west_area / 0.70 - $c1_area) / $setup_y0)}]
  set west_x1 [expr {max($bin2_x0 + [ord::microns_to_dbu 15.0], $south_reach)}]
  puts [format "west region to %.1f um: %.0f um2 of header and broadcast cells" \
    [ord::dbu_to_microns $west_x1] [expr {$west_area / 1e6}]]

  set boxes [dict create \
    west [list [list $setup_x1 $setup_y0 $bin0_x0 [$die yMax]] [list 0 0 $west_x1 $setup_y0]] \
    east [list [list $west_x1 0 [$die xMax] $bin2_y0] [list $bin2_x1 $bin2_y0 $bin1_x0 [$die yMax]] \
      [list $bin1_x0 $bin2_y1 [$die xMax] $bin1_y0]]]
  set groups {}
  dict for {name list} $boxes {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    foreach box $list {
      odb::dbBox_create $region {*}$box
    }
    dict set groups $name [odb::dbGroup_create $region $name]
  }
  # The strip's packet drivers, the netlist's inverters between the broadcast register and the bin
  # partitions, join the broadcast in the west region. Left in the east region, they stood over the bin
  # partitions, at the middle of their pins, and were pushed into the middle channel.
  set packet_drivers {}
  if {$variant eq "strip"} {
    foreach partition [macro_instances] {
      if {[[$partition getMaster] getName] ne "bin_partition"} continue
      foreach iterm [$partition getITerms] {
        if {![string match pkt_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
            dict set packet_drivers [[$driver getInst] getName] 1
          }
        }
      }
    }
    puts "[dict size $packet_drivers] packet drivers in the west region"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set module ""
    regexp {^\\?(u_[a-z_]+)[.\[]} [$inst getName] -> module
    set part [expr {$module in {u_header u_broadcast} || [dict exists $packet_drivers [$inst getName]] ? "west" : "east"}]
    [dict get $groups $part] addInst $inst
  }
  dict for {name group} $groups {
    puts "region $name: [llength [$group getInsts]] cells"
  }

  # timing-driven placement adds port buffers, which belong to no region
  global_placement -density $density

  # the regions only guide global placement, so that repair and clock buffers may go anywhere later
  foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
} else {
  global_placement -timing_driven -density $density
}

# Spare gate islands of the strip top, on free sites near its registers. The placement is spread again
# around them, since legalization alone pushed the logic under them aside and the global route overflowed
# by 2,183 gcells against 165.
if {$level eq "binner" && $variant eq "strip"} {
  source [file join [file dirname [info script]] spare_cells.tcl]
  global_placement -incremental -density $density
}
check_supplies floorplan

estimate_parasitics -placement
report_stage 5_gpl

write_db $design_dir/5_gpl.odb
write_def $design_dir/5_gpl.def
