set design_input 6_place.odb
if {[info exists ::env(SOURCE_DB)] && $::env(SOURCE_DB) ne ""} {
  set design_input $::env(SOURCE_DB)
}

# the constraints then leave out set_driving_cell, which would count the port driver into every arc
set timing_view 1
if {[scan $design_input %d stage] == 1 && $stage >= 7} {
  set clock_tree_built 1
}
source [file join [file dirname [info script]] common.tcl]

if {[llength $corners] != 1} {
  error "a timing view is written with one corner loaded, not $corners"
}
set corner [lindex $corners 0]
set abstract_dir $design_dir/abstract
file mkdir $abstract_dir

if {[info exists stage] && $stage >= 9} {
  if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/extract.tcl]} {
    source $::env(STAGE_HOOKS)/extract.tcl
  } else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  }
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${level}_$corner $abstract_dir/${level}_$corner.lib

# The top routes only M7 over a partition, so every partition layer is blocked whole. A blockage over
# the pins left the top's router no access point to any of them (DRT-0073, 1,945 pins), so it is
# opened at each signal pin, as deep as the pin, and closed again between the pins.
write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
set pin_access [list python3 $project_dir/scripts/open_pin_access.py $abstract_dir/$level.lef --tech $tech_lef]

# a partition's M6 blockage covers only its memories, and the top routes over the rest between the
# partition's M6 straps, which the supply pins show
if {$level ne "binner"} {
  foreach box [memory_m6_boxes] {
    lappend pin_access --keep M6:[join [lmap value $box {ord::dbu_to_microns $value}] ,]
  }
}
exec {*}$pin_access
