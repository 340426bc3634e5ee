# a timing check sets check_name, check_script and check_corners and sources this first. sta leaves with
# status 0 after an error in its script, so the check's script runs again under catch and exits 1 itself
if {![info exists check_body]} {
  set check_body 1
  if {[catch {source $check_script} message]} {
    puts stderr "Error: $message"
    puts "$check_name: fail"
    exit 1
  }
  puts "$check_name: pass"
  exit 0
}

# mode, corner and design
set project_dir [file dirname [file dirname [file normalize $check_script]]]
foreach name {DESIGN CORNER SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set design $::env(DESIGN)
set corner $::env(CORNER)
set sdc_mode $::env(SIGNOFF_MODE)
if {$corner ni $check_corners} {
  error "corner $corner is not one of [join $check_corners {, }]"
}
if {$sdc_mode ni {func shift}} {
  error "mode $sdc_mode is neither func nor shift"
}
lassign [split $design -] level variant
if {$variant eq ""} {
  set variant base
}
set run ${sdc_mode}_$corner
set process [string toupper $corner]

proc path_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize $::env($name)]
  }
  return $default
}
set build_dir [path_setting BUILD_DIR $project_dir/build]
set design_dir $build_dir/$design

# the top's own netlist and SPEF can be named apart, to time a trial netlist
set netlist [path_setting NETLIST $design_dir/final.v]
set spef [path_setting SPEF $design_dir/final.spef]

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
}

# the kit's and the memories' libraries, one corner a session
proc read_libraries {} {
  global process corner project_dir
  # the kit's libraries put timing groups on some output pins, which OpenSTA reports for every cell
  suppress_msg 1212
  set lib_dir [path_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
  foreach flavor {R L SL} {
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${process}_nldm_220123.lib
  }
  foreach file [lsort [glob $project_dir/macros/*_$corner.lib]] {
    read_liberty $file
  }
}

# only physical cells may lack a timing view
proc check_timing_views {cells} {
  set black_boxes {}
  foreach cell $cells {
    if {[$cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical]} {
      dict incr black_boxes [get_property $cell ref_name]
    }
  }
  dict for {master count} $black_boxes {
    if {![regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} $master]} {
      error "$count instances of $master have no timing view"
    }
  }
}

# a SPEF must be of its module and match the netlist without a warning
proc read_parasitics {file module args} {
  set channel [open $file]
  set header [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $header -> name]} {
    error "$file has no *DESIGN line"
  }
  if {$name ne $module} {
    error "$file is the SPEF of $name, not of $module"
  }
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set messages [sta::redirect_string_end]
  if {$failed} {
    error "$file: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $messages "\n"] {^(Warning|Error)}]
  if {[llength $warnings] > 0} {
    puts [join [lrange $warnings 0 9] "\n"]
    error "$file does not match the netlist: [llength $warnings] warnings"
  }
}
