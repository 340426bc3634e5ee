set design_input 6_place.odb
source [file join [file dirname [info script]] common.tcl]
source $project_dir/scripts/clock_tree_report.tcl
source $project_dir/scripts/stage_hold.tcl
set constraints_file $design_dir/1_synth.sdc

check_macros

# a buffer at every port that meets logic directly, scan_en among them, which placement leaves
# alone under its case analysis
set clock_ports {clk}
if {$level eq "binner"} {
  lappend clock_ports ring_clk
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  incr port_buffers
}
puts "$port_buffers ports buffered"

# partitions off the tree
# Their clock pins read as macro clock pins, so the memory step below would put them back on the
# root net, where the port's driver takes some 90 fF of wire to all five and the slew reaches 760 ps.
# They are taken off here, ahead of the memories, and each is hung on a buffer of its own once the
# register tree stands.
set partition_clock_pins {}
if {$level eq "binner"} {
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] in [dict keys $abstract_dirs]} {
      set iterm [$inst findITerm clk]
      lappend partition_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# memory clock pins off the tree
# The tree builder puts macro clock pins on a tree of their own, clocked well ahead of the registers.
# They are taken off here and put back on their gates once the register tree stands.
set memory_clock_pins {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL"} {
      lappend memory_clock_pins $iterm $net
      $iterm disconnect
    }
  }
}
puts "[expr {[llength $memory_clock_pins] / 2}] memory clock pins taken off the tree"

# register tree
estimate_parasitics -placement
set clock_buffer BUFx12_ASAP7_75t_L
set tree_options [list -root_buf $clock_buffer \
  -buf_list [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L $clock_buffer] \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -max_skew 20 -max_slew 50]

# the FIFO's word gate takes tri_valid straight from its pin and is clocked some 140 ps ahead of
# its registers, so the setup partition's tree may delay it. The skew limit must leave room for that
if {$level eq "setup_partition"} {
  lappend tree_options -max_skew 50 -useful_skew 30
}
clock_tree_synthesis {*}$tree_options

dict for {iterm net} $memory_clock_pins {
  $iterm connect $net
}

# propagated clocks and port budgets behind the tree
set ::clock_tree_built 1
read_constraints $constraints_file
estimate_parasitics -placement

# partitions back on the tree
# Each partition's clock pin goes behind a buffer beside it, fed from the tree net whose arrival
# plus the partition's own insertion delay (max_clock_tree_path at SS in its timing view) comes
# closest to the mean arrival at the top's registers.
if {$level eq "binner"} {
  set register_arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![[[$block findInst [get_name [get_property $pin instance]]] getMaster] isBlock]} {
      lappend register_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

  set tree_drivers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_*_clk [$inst getName]] && ![string match *_ring_clk [$inst getName]]} {
      lappend tree_drivers $inst
    }
  }

  set buffer_master [[ord::get_db] findMaster $clock_buffer]
  set buffer_delay 40.0
  set index 0
  dict for {iterm net} $partition_clock_pins {
    set inst [$iterm getInst]
    set partition [[$inst getMaster] getName]
    set channel [open [dict get $abstract_dirs $partition]/${partition}_ss.lib]
    set view [read $channel]
    close $channel
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $view -> insertion
    set target [expr {$register_mean - $insertion - $buffer_delay}]

    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_cost 0
    foreach driver $tree_drivers {
      set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
      lassign [$driver getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      # 0.5 ps a micron stands for the wire to the partition's pin
      set cost [expr {abs($arrival + 0.5 * $distance - $target)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $driver
        set best_cost $cost
      }
    }

    set buffer [odb::dbInst_create $block $buffer_master partition_clock_buffer_$index]
    set buffer_net [odb::dbNet_create $block partition_clock_net_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm Y] getNet]
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s/clk fed from %s, register mean %.1f ps, target %.1f ps" \
      [$inst getName] [$best getName] $register_mean $target]
    incr index
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
report_clock_tree $report_dir/7_clock_tree_built.rpt

# timing repair, setup at ss and hold at ff
# Hold is padded 10 ps past zero, because the memories' views are typical scaled and
# flat timing at the top read hold inside a block some 5 ps worse than the block alone.
repair_design -slew_margin 20 -cap_margin 20
# setup repair keeps the port buffers, which it took off tri_valid of the setup partition
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin 10

# scan_en is held at 0 by the functional constraints, which hides its tree from slew and hold
# repair, so both run again with the case lifted
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose -report_file_name $report_dir/7_check_placement.rpt
check_macros
check_supplies

estimate_parasitics -placement
report_stage 7_cts
report_hold 7_cts
report_clock_tree $report_dir/7_clock_tree.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/7_hold_paths.rpt
report_cell_usage -verbose > $report_dir/7_cell_usage.rpt

write_db $design_dir/7_cts.odb
