set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file [file normalize $::env(DEF)]
set image [file normalize $::env(IMAGE)]
set width 1000
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}

# views: the kit, the memories and the partitions' abstracts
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

# signal wiring on M3 to M7, without the grid, the vias and the cells' own metal
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible false
foreach layer {M1 V1 M2 V2 V3 V4 V5 V6 V7 M8 V8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}

# the offscreen view has no size of its own, so the area is given
gui::fit
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
save_image -area $area -width $width $image
