set check_name "port clocks"
set check_script [info script]
set check_corners {ss tt ff}
source [file join [file dirname [file normalize $check_script]] timing_session.tcl]

if {![regexp {^binner-(base|strip)(-eco)?$} $design]} {
  error "$design is not a revision of the top or its ECO"
}
set report_dir [path_setting REPORT_DIR $design_dir/port_clocks]
set sdc [path_setting SDC $project_dir/constraints/$level.sdc]

# partitions by their timing views at this corner
set views [dict create \
  bin_partition $build_dir/bin_partition/abstract/bin_partition_$corner.lib \
  setup_partition $build_dir/setup_partition-$variant/abstract/setup_partition_$corner.lib]
require_files [concat $netlist $spef $sdc $design_dir/10_final.odb [dict values $views]]
file mkdir $report_dir

# OpenROAD here can't read the layout tool's database (schema revision 0.139 against 0.129), so the session reads
# the netlist and SPEF that the final stage writes with it, and refuses a netlist older than the database
if {[file mtime $netlist] < [file mtime $design_dir/10_final.odb]} {
  error "$netlist is older than $design_dir/10_final.odb"
}

# libraries, with the partitions' views. The two clocks have no common period
suppress_msg 1010
read_libraries
dict for {module file} $views {
  read_liberty $file
}

# netlist, with the partitions as their views
read_verilog $netlist
link_design $level
check_timing_views [get_cells *]
read_parasitics $spef $level

# constraints, read as the flow reads them
source $project_dir/flow/read_constraints.tcl
set clock_tree_built 1
read_constraints $sdc

# port groups by interface
set port_groups {
  triangles input {tri_valid tri_data*}
  triangles output {tri_ready}
  axi input {axi_awready axi_wready axi_bvalid axi_bresp*}
  axi output {axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}
  sideband input {cp_credit_valid cp_credit_count*}
  sideband output {cp_ready cp_done_valid cp_done_batch* cp_done_error}
  ring input {ring_in_valid ring_in_data*}
  ring output {ring_out_valid ring_out_data*}
  scan_enable input {scan_en}
  scan input {scan_in*}
  scan output {scan_out*}
  reset input {rst_n ring_rst_n}
}

# the reserved bits of the triangle word, which the setup partition ignores
set unread_ports {tri_data[125] tri_data[126] tri_data[127]}

# kind of a launching or capturing cell
proc sink_kind {instance} {
  set master [get_property $instance ref_name]
  if {[dict exists $::views $master]} {
    return partition
  }
  if {[string match sram_* $master]} {
    return macro
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return register
}

# clock pin of a launching cell that carries the clock
proc clock_pin_of {instance clock} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock] && $clock in [lmap one [get_property $pin clocks] {get_name $one}]} {
      return $pin
    }
  }
  error "[get_full_name $instance] has no clock pin of $clock"
}

# {clock {clock_pin_name clock_pin}} of the cells that capture an input's paths or launch an output's
proc port_sinks {port direction} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1000000 -endpoint_path_count 100000 \
      -unique_paths_to_endpoint]
  }
  # A property query that updates the timing frees the path ends, so their clocks and pins are all read
  # before any clock pin is looked up
  set found {}
  foreach end $ends {
    if {$direction eq "input"} {
      lappend found [get_property $end endpoint_clock] [get_property $end endpoint] [get_property $end endpoint_clock_pin]
    } else {
      lappend found [get_property $end startpoint_clock] [get_property $end startpoint] NULL
    }
  }
  set sinks {}
  foreach {clock far pin} $found {
    if {$direction eq "output" && $clock ne "NULL" && $clock ne ""} {
      set pin [clock_pin_of [$far instance] [get_name $clock]]
    }
    if {$clock eq "NULL" || $clock eq "" || $pin eq "NULL" || $pin eq ""} {
      error "[get_full_name $port]: a path to [get_full_name $far] has no clocked register at its far end"
    }
    dict set sinks [get_name $clock] [get_full_name $pin] $pin
  }
  return $sinks
}

# clock arrival at a pin in ps, midway between early and late, rising edge
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "[get_full_name $pin] has no clock arrival"
  }
  expr {($early + $late) / 2.0}
}

proc spread {times} {
  set times [lsort -real $times]
  set low [lindex $times 0]
  set high [lindex $times end]
  list $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]
}

# ports, cells and arrivals of every group
set rows {}
set partition_pins {}
set constant_ports {}
set idle_ports {}
foreach {interface direction patterns} $port_groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "$interface $direction: no port matches $patterns"
  }
  set group_sinks {}
  set group_ports {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      lappend constant_ports $name
      continue
    }
    set sinks [port_sinks $port $direction]
    if {$name in $unread_ports} {
      if {[dict size $sinks] > 0} {
        error "$name is listed as unread, but has timed paths"
      }
      lappend idle_ports $name
      continue
    }
    if {[dict size $sinks] == 0} {
      error "$name ($interface $direction): no register found"
    }
    dict for {clock pins} $sinks {
      dict for {pin_name pin} $pins {
        set kind [sink_kind [$pin instance]]
        dict set group_sinks $clock $kind $pin_name $pin
        dict set group_ports $clock $kind $name 1
      }
    }
  }
  dict for {clock kinds} $group_sinks {
    dict for {kind pins} $kinds {
      set times [lmap pin [dict values $pins] {arrival $pin}]
      if {$kind eq "partition"} {
        set partition_pins [dict merge $partition_pins $pins]
      }
      set count [dict size [dict get $group_ports $clock $kind]]
      lappend rows [list $clock $interface $direction $kind $count [dict size $pins] {*}[spread $times]]
    }
  }
}
if {[llength $rows] == 0} {
  error "no port group has a register"
}

# every register of each clock, for the mean that the port budgets count from
set trees {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[sink_kind [$pin instance]] eq "register"} {
      lappend times [arrival $pin]
    }
  }
  if {[llength $times] == 0} {
    error "$name reaches no register"
  }
  dict set trees $name [list [llength $times] {*}[spread $times]]
}

proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $xs [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
  lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# insertion delay of a partition from its view: min and max clock tree path at the slew of its clock pin
proc view_tree_paths {file pin_name slew} {
  set text [read_file $file]
  set pattern [string map [list NAME $pin_name] {pin\("?NAME"?\)\s*\{}]
  if {![regexp -indices $pattern $text found]} {
    error "$file has no pin $pin_name"
  }
  set pin_text [string range $text [lindex $found 1] end]
  set next [string first "pin(" $pin_text]
  if {$next >= 0} {
    set pin_text [string range $pin_text 0 $next]
  }
  set paths {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $pin_text -> template values]} {
      error "$file has no ${side}_clock_tree_path on $pin_name"
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "$file has no index for $template"
    }
    lappend paths [interpolate [split $index ,] [split $values ,] $slew]
  }
  return $paths
}

# report
set lines {}
lappend lines "clock arrival at the port registers of $design, mode $sdc_mode, corner $corner"
lappend lines "generated by scripts/port_clocks.tcl"
lappend lines "netlist $netlist"
lappend lines "parasitics $spef"
lappend lines "constraints $sdc"
lappend lines "final database $design_dir/10_final.odb, written [clock format [file mtime $design_dir/10_final.odb] -format {%Y-%m-%d %H:%M}]"
dict for {module file} $views {
  lappend lines "view of $module $file"
}
lappend lines "arrival in ps at a clock pin, midway between early and late, rising edge; skew is max - min"
lappend lines ""
lappend lines "every register of each clock"
lappend lines [format "%-9s %9s %8s %8s %8s %8s" clock registers min max mean skew]
dict for {name figures} $trees {
  lassign $figures count low high mean skew
  lappend lines [format "%-9s %9d %8.1f %8.1f %8.1f %8.1f" $name $count $low $high $mean $skew]
}
lappend lines ""
lappend lines "port groups: the cells that launch or capture the ports' paths, by kind"
lappend lines [format "%-9s %-12s %-7s %-10s %6s %6s %8s %8s %8s %8s %9s" \
  clock interface side kind ports cells min max mean skew "from mean"]
foreach row [lsort -index 0 $rows] {
  lassign $row clock interface direction kind ports cells low high mean skew
  set offset -
  if {$kind eq "register"} {
    set tree_mean [lindex [dict get $trees $clock] 3]
    set offset [format %.1f [expr {max(abs($low - $tree_mean), abs($high - $tree_mean))}]]
  }
  lappend lines [format "%-9s %-12s %-7s %-10s %6d %6d %8.1f %8.1f %8.1f %8.1f %9s" \
    $clock $interface $direction $kind $ports $cells $low $high $mean $skew $offset]
}
lappend lines "from mean: the largest distance of a port register from the mean of every register of its clock"
if {[llength $constant_ports] > 0} {
  lappend lines ""
  lappend lines "constant in this mode (tied, or by case analysis), no paths: [join $constant_ports {, }]"
}
if {[llength $idle_ports] > 0} {
  lappend lines ""
  lappend lines "unread by design, no paths: [join $idle_ports {, }]"
}
if {[dict size $partition_pins] > 0} {
  lappend lines ""
  lappend lines "partitions: arrival at the clock pin, and the view's own insertion delay (min and max clock tree path)"
  lappend lines [format "%-16s %8s %8s %8s %8s %17s" pin arrival slew "view min" "view max" "at its registers"]
  foreach pin_name [lsort -dictionary [dict keys $partition_pins]] {
    set pin [dict get $partition_pins $pin_name]
    set slew [get_property $pin slew_max_rise]
    set module [get_property [$pin instance] ref_name]
    lassign [view_tree_paths [dict get $views $module] [get_property $pin lib_pin_name] $slew] view_min view_max
    set at [arrival $pin]
    lappend lines [format "%-16s %8.1f %8.1f %8.1f %8.1f %8.1f-%-8.1f" $pin_name $at $slew $view_min $view_max \
      [expr {$at + $view_min}] [expr {$at + $view_max}]]
  }
}
set report [join $lines "\n"]
puts $report
set channel [open $report_dir/$run.rpt w]
puts $channel $report
close $channel
if {[file size $report_dir/$run.rpt] == 0} {
  error "$report_dir/$run.rpt is empty"
}
