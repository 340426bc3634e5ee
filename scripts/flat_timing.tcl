set check_name "flat timing"
set check_script [info script]
set check_corners {ss ff}
source [file join [file dirname [file normalize $check_script]] timing_session.tcl]

set report_dir [path_setting REPORT_DIR $design_dir/flat_timing]

# hardened partitions of a top, by module
set partition_dirs {}
if {$level eq "binner"} {
  set partition_dirs [dict create \
    bin_partition $build_dir/bin_partition \
    setup_partition $build_dir/setup_partition-$variant]
}
set inputs [list $netlist $spef $design_dir/reports/10_final.rpt]
dict for {module folder} $partition_dirs {
  lappend inputs $folder/final.v $folder/final.spef $folder/reports/10_final.rpt
}
require_files $inputs
file mkdir $report_dir

# time of each step
proc elapsed {step} {
  set now [clock milliseconds]
  puts [format "%s: %.1f s" $step [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}
set step_start [clock milliseconds]

read_libraries

# netlists, linked flat
dict for {module folder} $partition_dirs {
  read_verilog $folder/final.v
}
read_verilog $netlist
link_design $level
elapsed "netlists"

check_timing_views [get_cells -hierarchical *]
elapsed "cell check"

# partition instances, found by their module
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    set module [get_property $cell ref_name]
    if {![dict exists $partition_dirs $module]} {
      error "[get_full_name $cell] is a $module, which has no final netlist here"
    }
    dict set partitions [get_full_name $cell] $module
  }
}
if {[dict size $partition_dirs] > 0 && [dict size $partitions] == 0} {
  error "$netlist holds no partition instance"
}

# level of a pin, by the partition instance that holds it
proc level_of {name} {
  foreach instance [dict keys $::partitions] {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

# parasitics, the top's SPEF first: read after a partition's, it leaves the nets across that partition's pins partly annotated
read_parasitics $spef $level
dict for {instance module} $partitions {
  read_parasitics [dict get $partition_dirs $module]/final.spef $module -path $instance
}
elapsed "parasitics"

# every driver with a load must be annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $report_dir/${run}_annotation.rpt w]
puts $channel $annotation
close $channel
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set unannotated_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set partial_count $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $section ne ""} {
    lappend $section $pin
  } elseif {[string trim $line] ne ""} {
    error "unexpected line in the annotation report: $line"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count] ||
    $unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
  error "annotation report does not parse, see $report_dir/${run}_annotation.rpt"
}
set loaded {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      lappend loaded $name
      break
    }
  }
  $edges finish
}
if {[llength $loaded] > 0 || [llength $partial] > 0} {
  puts "unannotated drivers with loads: [lrange $loaded 0 9]"
  puts "partially annotated drivers: [lrange $partial 0 9]"
  error "[llength $loaded] loaded nets lack parasitics and [llength $partial] are partly annotated"
}
elapsed "annotation check"

# constraints, read as the flow reads them: every pattern must match
source $project_dir/flow/read_constraints.tcl
set clock_tree_built 1

# the port budgets count from the mean clock arrival at the registers, and the top's sign-off sees the
# partitions and memories only by their timing views, so its mean is that of the top's own registers.
# The wires into every other register clock pin are cut while the constraints are read, so that the
# budgets count from the same registers here
set held_edges {}
foreach pin [all_registers -clock_pins] {
  if {[level_of [get_full_name $pin]] eq "top" && ![get_property [$pin instance] is_macro]} {
    continue
  }
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      lappend held_edges $edge
    }
  }
  $edges finish
}
foreach edge $held_edges {
  sta::disable_edge $edge
}
read_constraints $project_dir/constraints/$level.sdc

# reference of each clock's budgets
set port_references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $clock]
  if {![dict exists $words -reference_pin]} {
    error "the budgets of $name count from no register"
  }
  set pin [dict get $words -reference_pin]
  dict set port_references $name [list [get_full_name $pin] [mean_clock_arrival $clock] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach edge $held_edges {
  sta::unset_disable_edge $edge
}
elapsed "constraints"

# one path group a level, so that a single search sorts paths into those inside a level and those across levels
set top_cells {}
foreach cell [get_cells *] {
  if {![dict exists $partitions [get_full_name $cell]]} {
    lappend top_cells $cell
  }
}
group_path -name top -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]
dict for {instance module} $partitions {
  set cells [get_cells $instance/*]
  group_path -name $instance -from $cells -to $cells
}

# whole block
set figures {}
foreach check {setup hold} side {max min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e20} {
    error "no constrained $check paths"
  }
  dict set figures $check worst [format %.1f [sta::time_sta_ui $worst]]
  dict set figures $check total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  dict set figures $check failing [sta::endpoint_violation_count $side]
}
elapsed "timing"

# worst paths of a group; the five worst are written out in full at once because the next search frees them
proc worst_paths {check group count per_endpoint} {
  set side [dict get {setup max hold min} $check]
  set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count $count \
    -endpoint_path_count $per_endpoint -unique_paths_to_endpoint]
  set found {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    lappend found [list [get_property $end slack] $start $stop [level_of $start] [level_of $stop] $end]
  }
  set found [lsort -real -index 0 $found]
  if {[llength $found] > 0} {
    sta::redirect_string_begin
    sta::report_path_ends [lmap path [lrange $found 0 4] {lindex $path end}]
    append ::path_details "$check, group $group\n\n" [sta::redirect_string_end] "\n"
  }
  return [lmap path $found {lrange $path 0 end-1}]
}

# paths inside each level, and the rest, which cross a partition's pins
sta::set_report_path_format full_clock_expanded
set path_details ""
set levels [concat top [dict keys $partitions]]
set classes {}
foreach check {setup hold} {
  set across {}
  set inside {}
  foreach name $levels {
    dict set inside $name {}
  }
  foreach group [sta::path_group_names] {
    if {$group in $levels} {
      dict lappend inside $group {*}[worst_paths $check $group 5 1]
      continue
    }
    # the other groups (clocks, set_max_delay, clock gating) hold paths of both kinds; ten paths an endpoint
    # are taken, because a register of the top can merge several partitions and only the worst would show
    foreach path [worst_paths $check $group 100000 10] {
      lassign $path slack start stop from to
      if {$from eq $to} {
        dict lappend inside $from $path
      } else {
        lappend across $path
      }
    }
  }
  dict for {name paths} $inside {
    dict set classes $check $name [lrange [lsort -real -index 0 $paths] 0 4]
  }
  set across [lsort -real -index 0 $across]
  foreach name $levels {
    dict set classes $check across_$name {}
    foreach path $across {
      if {$name in [lrange $path 3 4]} {
        dict set classes $check across_$name [list $path]
        break
      }
    }
  }
  set endpoints {}
  set worst {}
  foreach path $across {
    if {[llength $worst] < 5 && [lindex $path 2] ni $endpoints} {
      lappend worst $path
      lappend endpoints [lindex $path 2]
    }
  }
  dict set classes $check across $worst
  elapsed "$check paths"
}

# the levels' own figures
proc own_figure {file key} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key (-?\[0-9.\]+)\$" $text -> value]} {
    error "$file has no $key"
  }
  return [format %.1f [expr {1000.0 * $value}]]
}
proc signoff_figure {name key} {
  set file $::build_dir/signoff/$name/report.json
  if {![file readable $file]} {
    return "none"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "\"$key\": *(-?\[0-9.eE+-\]+)" $text -> value]} {
    return "none"
  }
  return [format %.1f [expr {1000.0 * $value}]]
}

# report
set lines {}
lappend lines "flat timing of $design, mode $sdc_mode, corner $corner"
lappend lines "netlist $netlist"
lappend lines "parasitics $spef at the top"
dict for {instance module} $partitions {
  lappend lines "parasitics [dict get $partition_dirs $module]/final.spef at $instance"
}
lappend lines "annotation: $unannotated_count drivers without parasitics, none of them loaded, and $partial_count partly annotated"
dict for {name reference} $port_references {
  lassign $reference pin mean early late
  lappend lines [format "budgets of %s count from %s (%.1f to %.1f ps), whose level's registers average %.1f ps" \
    $name $pin $early $late $mean]
}
lappend lines ""
lappend lines [format "%-6s %12s %12s %10s" check "worst (ps)" "total (ps)" failing]
foreach check {setup hold} {
  lappend lines [format "%-6s %12s %12s %10s" $check \
    [dict get $figures $check worst] [dict get $figures $check total] [dict get $figures $check failing]]
}
lappend lines ""
lappend lines "worst slack in ps by level: own run (10_final, func only, setup at ss and hold at ff), own sign-off, flat inside the level, flat across its pins"
lappend lines [format "%-8s %-6s %10s %10s %10s %10s" level check "10_final" "sign-off" inside across]
set level_dirs [dict create top $design_dir]
dict for {instance module} $partitions {
  dict set level_dirs $instance [dict get $partition_dirs $module]
}
dict for {name folder} $level_dirs {
  foreach check {setup hold} {
    set own -
    if {$sdc_mode eq "func" && "$check$corner" in {setupss holdff}} {
      set key [dict get {setup wns_ss_ns hold whs_ff_ns} $check]
      set own [own_figure $folder/reports/10_final.rpt $key]
    }
    # an ECO top signs off under the ECO's configuration, binner_eco-REV
    set signed [signoff_figure [regsub {^binner-(base|strip)-eco$} [file tail $folder] {binner_eco-\1}] \
      ${check}_slack_${sdc_mode}_${process}_ns]
    set flat {}
    foreach class [list $name across_$name] {
      set paths [dict get $classes $check $class]
      lappend flat [expr {[llength $paths] > 0 ? [format %.1f [lindex $paths 0 0]] : "none"}]
    }
    lappend lines [format "%-8s %-6s %10s %10s %10s %10s" $name $check $own $signed {*}$flat]
  }
}

# five worst of each kind
foreach check {setup hold} {
  set inside {}
  dict for {instance module} $partitions {
    lappend inside {*}[dict get $classes $check $instance]
  }
  set kinds [list "inside the top" [dict get $classes $check top]]
  if {[dict size $partitions] > 0} {
    lappend kinds "inside a partition" [lrange [lsort -real -index 0 $inside] 0 4]
    lappend kinds "across levels" [dict get $classes $check across]
  }
  foreach {kind paths} $kinds {
    lappend lines ""
    lappend lines "$check, five worst paths $kind"
    lappend lines [format "%9s  %-8s %-8s %s" "slack" from to "startpoint -> endpoint"]
    foreach path $paths {
      lassign $path slack start stop from to
      lappend lines [format "%9.1f  %-8s %-8s %s -> %s" $slack $from $to $start $stop]
    }
  }
}
set report [join $lines "\n"]
puts $report
set channel [open $report_dir/$run.rpt w]
puts $channel $report
close $channel

set channel [open $report_dir/${run}_paths.rpt w]
puts $channel $path_details
close $channel

set misses {}
foreach check {setup hold} {
  if {[dict get $figures $check failing] > 0} {
    lappend misses "[dict get $figures $check failing] $check endpoints fail"
  }
}
if {[llength $misses] > 0} {
  error [join $misses ", "]
}
