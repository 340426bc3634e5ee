set design_input 5_stitch.odb
source [file join [file dirname [info script]] common.tcl]

check_constraints $report_dir/6_check_setup.rpt
check_macros

# The strip's setup packet is buffered by plan, not by the repair. The east partitions' pins of a bit
# stand level with the west ones, so a bit's wires to u_bin1 and u_bin3 cross u_bin0 and u_bin2 straight
# on M6 and M7 (12 ohm/um), each from a repeater of its own in C1 beside the west partition's pin. The
# netlist's inverter behind the broadcast register stands beside it in C1 and drives the west pins and
# the two repeaters. Left to the repair, the packet took 1,494 slew buffers at placement and after
# routing, one at nearly every partition pin (run 42). Without the repeaters, an INVx13 on all four pins
# left 495 pins over the slew limit after routing.
if {$level eq "binner" && $variant eq "strip"} {
  set driver_master [[ord::get_db] findMaster INVx8_ASAP7_75t_R]
  # partitions by place: north-west, north-east, south-west, south-east
  set partitions [lmap entry [lsort -index 1 -integer -decreasing [lsort -index 2 -integer [lmap inst [macro_instances] {
    if {[[$inst getMaster] getName] ne "bin_partition"} continue
    list $inst [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }]]] {lindex $entry 0}]
  set c1_x [expr {[ord::dbu_to_microns [[[lindex $partitions 0] getBBox] xMin]] - 1.0}]
  set bits 0
  foreach iterm [[lindex $partitions 0] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^pkt_(valid|data)} $pin] || $net eq "NULL"} continue
    if {[llength [lmap partition $partitions {expr {[[$partition findITerm $pin] getNet] eq $net ? 1 : [continue]}}]] != 4} {
      puts "packet pin $pin does not share one net with all four partitions, left to the repair"
      continue
    }
    set driver [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [$load getInst] : [continue]}}]
    if {[llength $driver] != 1 || ![string match INV* [[$driver getMaster] getName]]} {
      puts "packet pin $pin is not driven by one inverter, left to the repair"
      continue
    }
    $driver swapMaster $driver_master
    set kept [list [$driver getName] [$net getName]]
    foreach west [list [lindex $partitions 0] [lindex $partitions 2]] east [list [lindex $partitions 1] [lindex $partitions 3]] side {north south} {
      set box [[$west findITerm $pin] getBBox]
      set repeater [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins [$east getName]/$pin] \
        -location [list $c1_x [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        -buffer_name packet_${side}_repeater_$bits -net_name packet_${side}_$bits]
      set inst [[ord::get_db_block] findInst [get_full_name $repeater]]
      lappend kept [$inst getName] [[[$inst findITerm Y] getNet] getName]
    }
    set_dont_touch $kept
    incr bits
  }
  puts "$bits packet bits buffered by plan"
}

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
# the spare cells stay where this legalization put them, or later ones push them into C1
if {$level eq "binner" && $variant eq "strip"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
check_placement -verbose -report_file_name $report_dir/6_check_placement.rpt
check_macros
check_supplies

estimate_parasitics -placement
report_stage 6_place
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/6_setup_paths.rpt
report_cell_usage -verbose > $report_dir/6_cell_usage.rpt

write_db $design_dir/6_place.odb
write_def $design_dir/6_place.def
