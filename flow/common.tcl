set project_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set variant base
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  set variant $::env(VARIANT)
}
if {$variant ni {base strip}} {
  error "variant $variant is neither base nor strip"
}
set design_dir [file normalize $::env(DESIGN_DIR)]
set build_dir [file dirname $design_dir]
set report_dir $design_dir/reports
file mkdir $report_dir

set threads 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_flavors {R L SL}
set cell_lefs [lmap flavor $threshold_flavors {
  expr {"$platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef"}
}]
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# memories and hardened partitions
set macro_dir $project_dir/macros
set macro_names [lsort [lmap lef [glob -nocomplain $macro_dir/*.lef] {
  file rootname [file tail $lef]
}]]
set abstract_dirs {}
if {$level eq "binner"} {
  set abstract_dirs [list \
    bin_partition $build_dir/bin_partition/abstract \
    setup_partition $build_dir/setup_partition-$variant/abstract]
}

# corners
set corners {ss ff}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach flavor $threshold_flavors {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${process}_nldm_220123.lib
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $macro_dir/${macro}_$corner.lib
  }
  dict for {partition folder} $abstract_dirs {
    read_liberty -corner $corner $folder/${partition}_$corner.lib
  }
}

# design
if {[file extension $design_input] eq ".odb"} {
  read_db $design_dir/$design_input
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_names {
    read_lef $macro_dir/$macro.lef
  }
  dict for {partition folder} $abstract_dirs {
    read_lef $folder/$partition.lef
  }
  read_verilog $design_dir/$design_input
  link_design $level
}
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints $design_dir/1_synth.sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# parasitics
source $platform_dir/setRC.tcl
# M8 and M9 carry no resistance in the platform, which stops grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
# clock nets are routed on M5 (19 ohm/um), not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# partitions route up to M6, the top up to M7; M8 and M9 hold only the grid
proc set_layer_range {} {
  if {$::level eq "binner"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
  } else {
    set_routing_layers -signal M2-M6 -clock M4-M6
  }
}
if {[file extension $design_input] eq ".odb"} {
  set_layer_range
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Where a partition routes signals on M6: over its memories and beside their pin edges. The rest of its
# M6, less the straps, is the top's.
proc memory_m6_boxes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set margin_x [ord::microns_to_dbu 3.0]
  set margin_y [ord::microns_to_dbu 1.0]
  set boxes {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin_x}] [expr {max([$die yMin], [$box yMin] - $margin_y)}] \
      [expr {[$box xMax] + $margin_x}] [expr {min([$die yMax], [$box yMax] + $margin_y)}]]
  }
  return $boxes
}

# every endpoint must be timed
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel

  # an endpoint fed only by an input that the SDC lists as asynchronous is bounded by its set_max_delay,
  # which check_setup does not count, since the port has no input delay
  set bounded {}
  if {[info exists ::asynchronous_inputs]} {
    set asynchronous [lmap port $::asynchronous_inputs {get_full_name $port}]
    foreach line $lines {
      set pin [string trim $line]
      if {![regexp {^\S+/\S+$} $pin] || [catch {get_pins $pin} endpoint] || $endpoint eq ""} {
        continue
      }
      set starts [lmap start [get_fanin -to $endpoint -startpoints_only] {get_full_name $start}]
      if {[llength $starts] > 0 && [llength [lmap start $starts {expr {$start in $asynchronous ? [continue] : $start}}]] == 0} {
        lappend bounded $pin
      }
    }
  }

  set findings {}
  set unconstrained 0
  foreach line $lines {
    set pin [string trim $line]
    if {[regexp {^Warning: There are (\d+) unconstrained endpoints} $line -> count]} {
      set unconstrained $count
    } elseif {[regexp {^Warning:} $line]} {
      lappend findings $line
    }
  }
  if {$unconstrained > [llength $bounded]} {
    lappend findings "[expr {$unconstrained - [llength $bounded]}] unconstrained endpoints"
  }
  if {[llength $bounded] > 0} {
    puts "bounded by set_max_delay from asynchronous inputs: [join $bounded {, }]"
  }
  if {$findings ne ""} {
    puts [join $findings "\n"]
    error "constraints leave paths untimed, see $report"
  }
}

# every supply pin must sit on its net, and once cells are legal, on the grid
proc check_supplies {{stage placed}} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {$stage eq "placed"} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# macros inside the die, on the site grid, fixed and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set faults 0
  set placed {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "macro $name leaves the die"
      incr faults
    }
    if {([$box xMin] - $origin) % $site_width != 0} {
      puts "macro $name is off the site grid"
      incr faults
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"
        incr faults
      }
    }
    lappend placed $inst
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
}

# slack at the slow corner, utilization and cell counts
proc report_stage {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set taps 0
  set slvt 0
  set macros 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set report [open $::report_dir/$stage.rpt w]
  puts $report "stage $stage level $::level variant $::variant"
  puts $report [format "wns_ss_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts $report [format "tns_ss_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  puts $report [format "core_area_um2 %.1f" $core_area]
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "macro_area_um2 %.1f" $macro_area]
  puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $report "cells $cells"
  puts $report "taps $taps"
  puts $report "macros $macros"
  puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  close $report
  puts [exec cat $::report_dir/$stage.rpt]
}
