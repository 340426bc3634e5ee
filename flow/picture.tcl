set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file [file normalize $::env(DEF)]
set image [file normalize $::env(IMAGE)]

# views: the kit, the memories and, at the top, the partitions' abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [lsort [glob -nocomplain $project_dir/macros/*.lef]] {
  read_lef $lef
}
if {[info exists ::env(ABSTRACTS)]} {
  foreach lef $::env(ABSTRACTS) {
    read_lef $lef
  }
}
read_def $def_file

# cells, macros, the grid from M5 to M7, and pins
set hidden_layers {M1 V1 M2 V2 M3 V3 M4 V4 V7 M8 V8 M9}
set hidden_nets {}
set largest 1600

# a smaller picture without the grid shows the placement alone
if {[info exists ::env(PLACEMENT_ONLY)]} {
  set hidden_nets {Power Ground}
  set largest 900
}

# a routed layout's signal wiring on M3 to M7, without the grid, the vias and the cells' own metal
if {[info exists ::env(WIRING_ONLY)]} {
  set hidden_layers {M1 V1 M2 V2 V3 V4 V5 V6 V7 M8 V8 M9}
  set hidden_nets {Power Ground}
  set largest 1000
}

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible false
foreach layer $hidden_layers {
  gui::set_display_controls "Layers/$layer" visible false
}
foreach net $hidden_nets {
  gui::set_display_controls "Nets/$net" visible false
}

# the offscreen view has no size of its own, so the area is given
gui::fit
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
set width [expr {min($largest, int(double($largest) * [$die dx] / [$die dy]))}]
save_image -area $area -width $width $image
