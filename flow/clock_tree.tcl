set design_input 6_place.odb
source [file join [file dirname [info script]] common.tcl]
source $project_dir/scripts/clock_tree_report.tcl
source $project_dir/scripts/stage_hold.tcl
set constraints_file $design_dir/1_synth.sdc

check_macros

# a buffer at every port that meets logic directly, scan_en among them, which placement leaves
# alone under its case analysis
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] eq "clk"} {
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
report_clock_tree $report_dir/7_clock_tree_built.rpt

# timing repair, setup at ss and hold at ff
# Hold is padded 10 ps past zero, because the memories' views are typical scaled and
# flat timing at the top read hold inside a block some 5 ps worse than the block alone.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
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
