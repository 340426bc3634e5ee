set design_input 6_place.odb
source [file join [file dirname [info script]] common.tcl]
source $project_dir/scripts/clock_tree_report.tcl
source $project_dir/scripts/stage_hold.tcl
set constraints_file $design_dir/1_synth.sdc

check_macros

# A buffer at every port that meets logic or a partition pin directly, scan_en among them, which
# placement leaves alone under its case analysis. Ports that meet only partition pins get theirs after
# hold repair, and only where hold repair has put no cell: buffered first, the triangle inputs filled
# the rows of the gap west of the setup partition with buffers and hold cells, and the top's global
# route after the tree went from 394 overflowing gcells to 3,458.
set clock_ports {clk}
if {$level eq "binner"} {
  lappend clock_ports ring_clk
}
set port_buffers 0
proc buffer_ports {partition_nets} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $::clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set partition_pins 0
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr partition_pins
      }
    }
    if {!$partition_nets && $::level eq "binner" && $partition_pins == [llength $iterms]} {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_buffer_$::port_buffers -net_name port_net_$::port_buffers
    incr ::port_buffers
  }
  puts "$::port_buffers ports buffered"
}
buffer_ports 0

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
# The top's leaves came out of routing at 61.5 ps of slew at TT against the limit of 60, a BUFx4 on 15
# of the header's registers. Its leaves take BUFx8 at least. A tree built for 40 ps instead was 60 ps
# deeper, which every port budget and OCV pays for.
if {$level eq "binner"} {
  lappend tree_options -buf_list [list BUFx8_ASAP7_75t_L $clock_buffer]
}
# The strip's narrower channels put more of the top's sinks in the south strip, and the builder then
# made its trunk of BUFx8 on legs of 150 to 300 um, which reached the record queues' gates 50 ps after
# the base's and lost another 20 to 30 ps in routing. Its trunk takes BUFx12 only.
if {$level eq "binner" && $variant eq "strip"} {
  lappend tree_options -tree_buf $clock_buffer
}
clock_tree_synthesis {*}$tree_options

# The builder leaves the strip's root 14 um south of the pin, on a wire that the port's own driver
# takes, so the root goes back beside the pin.
if {$level eq "binner" && $variant eq "strip"} {
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  [$block findInst clkbuf_0_clk] setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [ord::microns_to_dbu 1.0]}]
  detailed_placement
}

dict for {iterm net} $memory_clock_pins {
  $iterm connect $net
}

# propagated clocks and port budgets behind the tree
set ::clock_tree_built 1
read_constraints $constraints_file
estimate_parasitics -placement

# partitions back on the tree
# Each partition's clock pin is fed by a buffer of its own beside a tree buffer or the clock port, so the
# tree takes only a short stub and the top's registers keep their arrival. The source is the latest one
# that reaches the pin by the mean arrival at the top's registers less the partition's insertion delay
# (max_clock_tree_path at SS in its view), and repeaters carry the feed to the pin. Feeding the
# partitions from beside their pins had loaded the tree's first levels with their wires and moved the
# top's registers 80 ps later than the target.
proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc place_clock_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a feed buffer beside the source, then a repeater every 100 um toward the pin
set feed_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
proc build_feed {iterm source_net x y pin_x pin_y name} {
  set cells [list [place_clock_buffer ${name}_buffer $::feed_buffer $source_net $x $y]]
  set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  set repeaters [expr {$span / [ord::microns_to_dbu 100.0]}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set share [expr {double($step) / ($repeaters + 1)}]
    lappend cells [place_clock_buffer ${name}_repeater_$step $::feed_buffer \
      [[[lindex $cells end] findITerm Y] getNet] [expr {$x + $share * ($pin_x - $x)}] [expr {$y + $share * ($pin_y - $y)}]]
  }
  $iterm disconnect
  $iterm connect [[[lindex $cells end] findITerm Y] getNet]
  return $cells
}

# worst hold slack at the fast corner on the paths out of a partition and on those into it
proc boundary_hold {name} {
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set slacks {}
  foreach option [list [list -through $outputs] [list -to $inputs]] {
    set path [find_timing_paths -path_delay min -corner ff {*}$option]
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

proc remove_feed {iterm cells} {
  $iterm disconnect
  foreach cell [lreverse $cells] {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# The latest source whose feed reaches the pin no later than 10 ps past the target, else the one that
# reaches it first. Returns the source's name and the feed's cells.
proc feed_from_sources {iterm pin target sources pin_x pin_y name} {
  set first ""
  foreach source $sources {
    lassign $source source_net x y arrival source_name
    if {$arrival + 20.0 > $target} continue
    set feed [build_feed $iterm $source_net $x $y $pin_x $pin_y $name]
    estimate_parasitics -placement
    set reached [get_property $pin arrival_max_rise]
    if {$reached <= $target + 10.0} {
      return [list $source_name $feed]
    }
    if {$first eq "" || $reached < [lindex $first 1]} {
      set first [list $source $reached]
    }
    remove_feed $iterm $feed
  }
  lassign [lindex $first 0] source_net x y arrival source_name
  set feed [build_feed $iterm $source_net $x $y $pin_x $pin_y $name]
  estimate_parasitics -placement
  return [list $source_name $feed]
}

# one more delay buffer between the feed and the pin
proc add_delay_buffer {iterm feed x y name} {
  set last [lindex $feed end]
  $iterm disconnect
  lappend feed [place_clock_buffer $name $::delay_buffer [[$last findITerm Y] getNet] $x $y]
  $iterm connect [[[lindex $feed end] findITerm Y] getNet]
  estimate_parasitics -placement
  return $feed
}

if {$level eq "binner"} {
  set target_mean [register_mean]
  set tree_drivers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_*_clk [$inst getName]] && ![string match *_ring_clk [$inst getName]]} {
      lappend tree_drivers $inst
    }
  }

  # The clock port's own net may feed a partition too, from beside the port. The strip's root stands
  # beside the pin, and a feed there loads the port's own driver ahead of every register, so the
  # strip's partitions are fed from the tree alone.
  set clock_net [[$block findBTerm clk] getNet]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set sources {}
  if {$variant ne "strip"} {
    lappend sources [list $clock_net [$port_box xMin] [$port_box yMin] 0.0 clk]
  }
  foreach driver $tree_drivers {
    lassign [$driver getLocation] x y
    lappend sources [list [[$driver findITerm Y] getNet] $x $y \
      [get_property [get_pins [$driver getName]/Y] arrival_max_rise] [$driver getName]]
  }
  set sources [lsort -real -decreasing -index 3 $sources]

  set index 0
  dict for {iterm net} $partition_clock_pins {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/clk]
    set partition [[$inst getMaster] getName]
    set channel [open [dict get $abstract_dirs $partition]/${partition}_ss.lib]
    set view [read $channel]
    close $channel
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $view -> insertion
    set target [expr {$target_mean - $insertion}]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    lassign [feed_from_sources $iterm $pin $target $sources $pin_x $pin_y partition_clock_$index] fed feed

    # Delay buffers at the pin until hold at the fast corner is as short on the paths out of the partition
    # as on those into it. A partition's boundary registers sit early in its own tree (the view's
    # min_clock_tree_path), so balancing its latest register alone leaves the paths out of it short.
    set delays 0
    while {$delays < 12} {
      lassign [boundary_hold [$inst getName]] out_slack in_slack
      if {$out_slack >= $in_slack - 15.0} break
      incr delays
      set feed [add_delay_buffer $iterm $feed $pin_x $pin_y partition_clock_delay_${index}_$delays]
    }
    lassign [boundary_hold [$inst getName]] out_slack in_slack
    puts [format "%s hold at ff: %.1f ps out, %.1f ps in" [$inst getName] $out_slack $in_slack]

    puts [format "%s/clk fed from %s through %d cells, %d of them delay buffers: %.1f ps, target %.1f ps" \
      [$inst getName] $fed [llength $feed] $delays [get_property $pin arrival_max_rise] $target]
    incr index
  }

  # Staging memories' gates. A memory's gate hung on the tree's leaves, so the memory was clocked some
  # 80 ps after the registers that write it, and each of its inputs took about 130 ps of hold cells at
  # FF on top of the memory's own 60 ps, in the rows above the memories' pins. Each gate drives its
  # memories through a buffer of their own, which keeps the gate's lead over them short, and is fed
  # like a partition, from the latest source that brings the memories' clock pins 60 ps ahead of the
  # register mean at SS. The gate's enable pays for that lead: without the buffer the gate stood 220 ps
  # ahead and its enable missed by 101 ps.
  set gates {}
  dict for {memory_pin net} $memory_clock_pins {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set gates [[$iterm getInst] getName] $memory_pin
      }
    }
  }
  set index 0
  dict for {gate_name memory_pin} $gates {
    set gate [$block findInst $gate_name]
    set gate_net [[$gate findITerm GCLK] getNet]
    set memory_pins [lmap iterm [$gate_net getITerms] {
      expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
    }]
    set sum_x 0
    set sum_y 0
    foreach iterm $memory_pins {
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set driver [place_clock_buffer memory_clock_${index}_driver $feed_buffer $gate_net \
      [expr {$sum_x / [llength $memory_pins]}] [expr {$sum_y / [llength $memory_pins]}]]
    foreach iterm $memory_pins {
      $iterm disconnect
      $iterm connect [[$driver findITerm Y] getNet]
    }
    estimate_parasitics -placement

    set clock_iterm [$gate findITerm CLK]
    set memory_name [[$memory_pin getInst] getName]/[[$memory_pin getMTerm] getName]
    set offset [expr {[get_property [get_pins $memory_name] arrival_max_rise] - [get_property [get_pins $gate_name/CLK] arrival_max_rise]}]
    set target [expr {$target_mean - 60.0 - $offset}]
    lassign [$gate getLocation] pin_x pin_y
    lassign [feed_from_sources $clock_iterm [get_pins $gate_name/CLK] $target $sources $pin_x $pin_y \
      memory_clock_$index] fed feed
    set delays 0
    while {[get_property [get_pins $gate_name/CLK] arrival_max_rise] < $target - 10.0 && $delays < 12} {
      incr delays
      set feed [add_delay_buffer $clock_iterm $feed $pin_x $pin_y memory_clock_${index}_delay_$delays]
    }
    puts [format "%s fed from %s through %d cells: %s at %.1f ps, target %.1f ps" $gate_name $fed [llength $feed] \
      $memory_name [get_property [get_pins $memory_name] arrival_max_rise] [expr {$target + $offset}]]
    incr index
  }

  # The strip's latest and earliest gated branches. Its record queues' entries came 40 ps after the base's
  # (run 42), which set the mean 28 ps later, and the setup packet's register took 477 hold cells at
  # FF in C1 on the short path from the setup partition, with 475 ps of setup slack on its way to
  # u_bin1. Their gates are fed like a memory gate: each record queue's so that its registers come
  # 15 ps ahead of the mean, the broadcast's so that its registers lead the mean by 60 ps. The packet's
  # hold cells went from the leg out of the setup partition to the legs into u_bin0 and u_bin2 as the lead
  # grew: 185 and 57 at 40 ps, 51 and 488 at 80 ps, 664 on the second at 120 ps.
  if {$variant eq "strip"} {
    proc gated_clock_pins {gate} {
      set pins {}
      set nets [list [[$gate findITerm GCLK] getNet]]
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[string match clkbuf_* [$inst getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
          } elseif {[[$inst getMaster] isSequential]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          }
        }
      }
      return $pins
    }
    proc mean_arrival {pins} {
      expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}
    }
    # a leaf left without a load goes, with every buffer above it that then drives nothing
    proc remove_idle_clock_buffers {net} {
      while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match clkbuf_* [$driver getName]]} break
        set above [[$driver findITerm A] getNet]
        set ::sources [lsearch -all -inline -not -exact -index 4 $::sources [$driver getName]]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
      }
    }
    # The gates of one branch share a feed, so that their registers, which shift into one another,
    # keep one arrival. Fed one by one, a record queue's entries came up to 24 ps apart and its shift
    # paths missed hold by as much.
    proc feed_gates {gate_names register_target name} {
      set block [ord::get_db_block]
      set gates [lmap gate_name $gate_names {$block findInst $gate_name}]
      set pins [concat {*}[lmap gate $gates {gated_clock_pins $gate}]]
      set first [lindex $gates 0]
      set clock_pin [get_pins [$first getName]/CLK]
      set before [mean_arrival $pins]
      set target [expr {$register_target - ($before - [get_property $clock_pin arrival_max_rise])}]
      set leaves [lmap gate $gates {[[$gate findITerm CLK] getNet] getName}]
      foreach gate [lrange $gates 1 end] {
        [$gate findITerm CLK] disconnect
      }
      set x [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex [$gate getLocation] 0}]] / [llength $gates]}]
      set y [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex [$gate getLocation] 1}]] / [llength $gates]}]
      # the latest source that brings the gates, all on the feed, no later than 10 ps past the target
      set best {}
      set feed {}
      foreach source $::sources {
        lassign $source source_net source_x source_y arrival fed
        if {$arrival + 20.0 > $target} continue
        set feed [build_feed [$first findITerm CLK] $source_net $source_x $source_y $x $y $name]
        set feed_net [[[lindex $feed end] findITerm Y] getNet]
        foreach gate [lrange $gates 1 end] {
          [$gate findITerm CLK] connect $feed_net
        }
        estimate_parasitics -placement
        set reached [get_property $clock_pin arrival_max_rise]
        if {$reached <= $target + 10.0} break
        if {$best eq "" || $reached < [lindex $best 1]} {
          set best [list $source $reached]
        }
        foreach gate [lrange $gates 1 end] {
          [$gate findITerm CLK] disconnect
        }
        remove_feed [$first findITerm CLK] $feed
        set feed {}
      }
      if {$feed eq {}} {
        if {$best eq {}} {
          error "no clock source comes early enough for $name"
        }
        lassign [lindex $best 0] source_net source_x source_y arrival fed
        set feed [build_feed [$first findITerm CLK] $source_net $source_x $source_y $x $y $name]
        set feed_net [[[lindex $feed end] findITerm Y] getNet]
        foreach gate [lrange $gates 1 end] {
          [$gate findITerm CLK] connect $feed_net
        }
      }
      # a feed that brings the registers no earlier than the tree did is taken out again
      estimate_parasitics -placement
      set fed_mean [mean_arrival $pins]
      if {$fed_mean >= $before} {
        foreach gate [lrange $gates 1 end] {
          [$gate findITerm CLK] disconnect
        }
        remove_feed [$first findITerm CLK] $feed
        foreach gate $gates leaf $leaves {
          [$gate findITerm CLK] connect [$block findNet $leaf]
        }
        estimate_parasitics -placement
        puts [format "%s left on the tree: %d registers at %.1f ps, a feed from %s brought %.1f ps" \
          $name [llength $pins] [mean_arrival $pins] $fed $fed_mean]
        return
      }
      foreach leaf [lsort -unique $leaves] {
        remove_idle_clock_buffers [$block findNet $leaf]
      }
      set delays 0
      while {[mean_arrival $pins] < $register_target - 10.0 && $delays < 12} {
        incr delays
        set delay [place_clock_buffer ${name}_delay_$delays $::delay_buffer $feed_net $x $y]
        set feed_net [[$delay findITerm Y] getNet]
        foreach gate $gates {
          [$gate findITerm CLK] disconnect
          [$gate findITerm CLK] connect $feed_net
        }
        lappend feed $delay
        estimate_parasitics -placement
      }
      puts [format "%s fed from %s through %d cells: %d gates, %d registers at %.1f ps, before %.1f ps, target %.1f ps" \
        $name $fed [llength $feed] [llength $gates] [llength $pins] [mean_arrival $pins] $before $register_target]
    }

    set queues [dict create]
    foreach gate [$block getInsts] {
      if {[regexp {^(u_merge\.g_queue\S*?)\.u_queue\.\S*u_icg$} [$gate getName] -> queue]} {
        dict lappend queues $queue [$gate getName]
      }
    }
    set index 0
    dict for {queue gate_names} $queues {
      feed_gates $gate_names [expr {$target_mean - 15.0}] record_clock_$index
      incr index
    }
    feed_gates u_broadcast.u_packet_gate.u_icg [expr {$target_mean - 60.0}] broadcast_clock

    # The strip's trunk of BUFx12 from beside the pin reaches its registers some 40 ps before the base's
    # tree, whose register mean at SS is 482 ps (run 43). Both steppings must present the same clock to the
    # chip's port timing, so delay buffers at the root bring the strip's mean to that. 10 ps short of it,
    # axi_wready missed its budget into the master's beat gate by 3 ps.
    set base_mean 482.0
    set root [$block findInst clkbuf_0_clk]
    lassign [$root getLocation] root_x root_y
    set delays 0
    while {[register_mean] < $base_mean - 8.0 && $delays < 6} {
      incr delays
      set delay [place_clock_buffer clock_root_delay_$delays $delay_buffer [[$root findITerm A] getNet] $root_x $root_y]
      [$root findITerm A] disconnect
      [$root findITerm A] connect [[$delay findITerm Y] getNet]
      estimate_parasitics -placement
    }
    puts [format "%d delay buffers at the root: register mean %.1f ps" $delays [register_mean]]
  }

  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts [format "register mean %.1f ps before the partitions were fed, %.1f ps after" $target_mean [register_mean]]
}
report_clock_tree $report_dir/7_clock_tree_built.rpt

# timing repair, setup at ss and hold at ff
# Hold is padded 10 ps past zero, because the memories' views are typical scaled and
# flat timing at the top read hold inside a block some 5 ps worse than the block alone.
# Routing cost the top's merge compare 50 to 100 ps, so it keeps 100 ps of setup in hand. Its hold
# margin is the partitions', since the ECO stage repairs hold on the routed and extracted wires.
set setup_options {}
set hold_margin 10
if {$level eq "binner"} {
  set setup_options {-setup_margin 100}
}
repair_design -slew_margin 20 -cap_margin 20
# the layout tool's own settings for the repair, where its make include gives them
if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/clock_tree.tcl]} {
  source $::env(STAGE_HOOKS)/clock_tree.tcl
}
# setup repair keeps the port buffers, which it took off tri_valid of the setup partition
repair_timing -setup -skip_buffer_removal {*}$setup_options
# The top's hold repair may use delay cells, which the platform's pattern bars with the other weak
# cells. Its ring domain holds 150 ps of uncertainty, and buffers took five cells an endpoint there.
if {$level eq "binner"} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
}
repair_timing -hold -hold_margin $hold_margin

# scan_en is held at 0 by the functional constraints, which hides its tree from slew and hold
# repair, so both run again with the case lifted. At the top its setup is left out of that pass, since
# shift mode gives it a 10 ns clock: timed at the functional period, its new hold cells read as setup
# misses of over a nanosecond at the clock gates, and the repair chased them through the header's logic.
unset_case_analysis [get_ports scan_en]
if {$level eq "binner"} {
  set_false_path -setup -from [get_ports scan_en]
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $hold_margin
if {$level eq "binner"} {
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_dont_use [get_lib_cells HB*xp67_ASAP7*]
}
set_case_analysis 0 [get_ports scan_en]
if {$level eq "binner"} {
  buffer_ports 1
}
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
