set design_input 4_scan.odb
source [file join [file dirname [info script]] common.tcl]

check_constraints $report_dir/5_check_setup.rpt
check_macros

# the partitions' cells spread to about 60% so the crossbar and bank pins keep room for wires.
# The top's logic is packed tighter, since spread evenly along the channels its header, merge and packer
# ran their paths across the die
set density [dict get {bin_partition 0.62 setup_partition 0.62 binner 0.9} $level]
global_placement -timing_driven -density $density
check_supplies floorplan

estimate_parasitics -placement
report_stage 5_gpl

write_db $design_dir/5_gpl.odb
write_def $design_dir/5_gpl.def
