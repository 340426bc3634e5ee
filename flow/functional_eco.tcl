set design_input ../binner-$::env(VARIANT)/10_final.odb
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source $project_dir/scripts/clock_tree_report.tcl
source $project_dir/scripts/stage_hold.tcl

# Release 1.2 on the routed top of release 1.1: CONTROL.cull_front, its refusal with cull_back and
# its read, and the broadcast registers' inputs to the setup partition. Every object is found by name,
# the new cells go into free sites beside the logic that they serve, and no cell of the start moves.
if {$level ne "binner"} {
  error "the cull_front ECO is made on the top alone"
}

proc start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "the start layout has no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# the router follows every edit from here on
global_route -start_incremental

# every start cell's place, to show at the end that none moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# registers that the change reads or feeds
set access u_ring_node.u_core_access
set registers [dict create]
foreach {key name} [list \
    access $access.reg_access\$_DFF_P_ \
    write $access.reg_write\$_DFFE_PP_ \
    data1 "$access.reg_write_data\[1\]\$_DFFE_PP_" \
    data3 "$access.reg_write_data\[3\]\$_DFFE_PP_" \
    status1 "$access.acknowledge_status\[1\]\$_DFFE_PP_" \
    read3 "$access.acknowledge_data\[3\]\$_DFFE_PP_" \
    reset u_registers.unit_reset\$_DFF_P_ \
    enable u_registers.control_enable\$_DFFE_PP_ \
    cull_back u_registers.control_cull_back\$_DFFE_PP_ \
    front_cw u_registers.control_front_cw\$_DFFE_PP_ \
    broadcast_reset u_broadcast.unit_reset\$_DFF_P_ \
    cfg_cull_back u_broadcast.cfg_cull_back\$_DFF_P_ \
    cfg_front_cw u_broadcast.cfg_front_cw\$_DFF_P_] {
  dict set registers $key [start_inst $name]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set registers address$bit [start_inst "$access.reg_address\[$bit\]\$_DFFE_PP_"]
}

# each register holds its true value and drives QN alone
proc inverted {key} {
  return [pin_net [dict get $::registers $key] QN]
}

# the next-state nets that the change takes over, read before any pin moves
set old_next [dict create]
foreach key {status1 read3 enable cull_back front_cw cfg_cull_back cfg_front_cw} {
  dict set old_next $key [pin_net [dict get $registers $key] D]
}

# new cells and nets
set new_cells {}
set touched_nets [dict create]
proc new_net {name} {
  set net [odb::dbNet_create $::block eco_cull_front_$name]
  $net setSigType SIGNAL
  dict set ::touched_nets [$net getName] $net
  return $net
}

proc new_cell {name master inputs output} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $lib_master eco_cull_front_$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set ::touched_nets [$net getName] $net
  }
  set out [new_net ${name}_out]
  [$inst findITerm [lindex $output 0]] connect $out
  lappend ::new_cells $inst
  return $out
}

# the register's D pin moves from its old next state to the new one
proc take_over {key net} {
  set iterm [[dict get $::registers $key] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::touched_nets [$old getName] $old
}

# The CONTROL decode of address 0x10 is taken from the start netlist, where it feeds the CONTROL
# registers' load, and not formed again from the address registers: their outputs lead the top's
# worst path into the AXI master, and one more branch on reg_address[4] cost it 20 ps.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc leaves {net depth} {
  set inst [driver $net]
  if {$inst eq ""} {
    return [list port]
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [list [$inst getName]]
  }
  if {$depth == 0} {
    return [list deeper]
  }
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result {*}[leaves [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $result]
}

set address_registers [lsort [lmap bit {0 1 2 3 4 5 6 7} {[dict get $registers address$bit] getName}]]
set decodes {}
set frontier [list [dict get $old_next enable]]
set seen [dict create]
for {set level 0} {$level < 4} {incr level} {
  set next_frontier {}
  foreach net $frontier {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[leaves $net 3] eq $address_registers && [string match AND* [[[driver $net] getMaster] getName]]} {
      lappend decodes $net
    }
    set inst [driver $net]
    if {$inst eq "" || [string match SDFH* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next_frontier [$iterm getNet]
      }
    }
  }
  set frontier $next_frontier
}
if {[llength $decodes] != 1} {
  error "found [llength $decodes] nets of the address registers alone in the CONTROL load, not one"
}
set is_control [lindex $decodes 0]
dict set touched_nets [$is_control getName] $is_control
puts "CONTROL decode: [$is_control getName], driven by [[driver $is_control] getName]"

# a CONTROL access, and a CONTROL write
set is_control_n [new_cell is_control_n INVx1_ASAP7_75t_R [list A $is_control] Y]
set control_access_n [new_cell control_access_n OR2x2_ASAP7_75t_R [list A $is_control_n B [inverted access]] Y]
set control_write [new_cell control_write NOR2x1_ASAP7_75t_R [list A $control_access_n B [inverted write]] Y]
set control_write_n [new_cell control_write_n INVx1_ASAP7_75t_R [list A $control_write] Y]

# bits 1 and 3 together: the write is refused with VALUE and CONTROL holds
set both_faces [new_cell both_faces NOR2x1_ASAP7_75t_R [list A [inverted data1] B [inverted data3]] Y]
set hold_n [new_cell hold_n NAND2x1_ASAP7_75t_R [list A $both_faces B [inverted reset]] Y]
set refused [new_cell refused AND2x2_ASAP7_75t_R [list A $control_write B $both_faces] Y]
take_over status1 [new_cell status_value OR2x2_ASAP7_75t_R [list A [dict get $old_next status1] B $refused] Y]
foreach key {enable cull_back front_cw} {
  set keep [new_cell keep_$key NOR2x1_ASAP7_75t_R [list A $hold_n B [inverted $key]] Y]
  take_over $key [new_cell next_$key AO21x1_ASAP7_75t_R \
    [list A1 $hold_n A2 [dict get $old_next $key] B $keep] Y]
}

# the new register, on the clock leaf of the chain neighbour chosen below
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set flop [odb::dbInst_create $block $flop_master u_registers.control_cull_front\$_DFFE_PP_]
dict set registers cull_front $flop
set flop_out [odb::dbNet_create $block eco_cull_front_register_n]
$flop_out setSigType SIGNAL
[$flop findITerm QN] connect $flop_out
dict set touched_nets [$flop_out getName] $flop_out

set load_mux [new_cell load_mux AOI22x1_ASAP7_75t_R \
  [list A1 $control_write A2 [inverted data3] B1 $control_write_n B2 $flop_out] Y]
set load [new_cell load AND2x2_ASAP7_75t_R [list A $load_mux B [inverted reset]] Y]
set keep [new_cell keep_cull_front NOR2x1_ASAP7_75t_R [list A $hold_n B $flop_out] Y]
set next [new_cell next_cull_front AO21x1_ASAP7_75t_R [list A1 $hold_n A2 $load B $keep] Y]
[$flop findITerm D] connect $next

# read of bit 3
set cull_front [new_cell cull_front INVx3_ASAP7_75t_R [list A $flop_out] Y]
set read_front [new_cell read_front NOR2x1_ASAP7_75t_R [list A $flop_out B $control_access_n] Y]
take_over read3 [new_cell data_front OR2x2_ASAP7_75t_R [list A [dict get $old_next read3] B $read_front] Y]

# The setup partition culls front faces as back faces of the other winding. The broadcast registers
# stand 240 um west of the CONTROL registers, and that wire from one inverter gave 0.39 ns of slew at
# SS against the limit of 0.32, so a buffer halfway repeats it.
set front_west [new_cell front_repeater BUFx4_ASAP7_75t_R [list A $cull_front] Y]
set front_enable [new_cell front_enable AND2x2_ASAP7_75t_R [list A $front_west B [inverted broadcast_reset]] Y]
take_over cfg_cull_back [new_cell cull_any OR2x2_ASAP7_75t_R \
  [list A [dict get $old_next cfg_cull_back] B $front_enable] Y]
take_over cfg_front_cw [new_cell winding XOR2x1_ASAP7_75t_R \
  [list A [dict get $old_next cfg_front_cw] B $front_enable] Y]

# scan: the new register follows the nearest register of the top's chains, on that register's
# clock leaf and scan enable
proc new_neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend places $neighbour
      }
    }
  }
  return $places
}

proc centre {inst} {
  if {[dict exists $::targets [$inst getName]]} {
    return [dict get $::targets [$inst getName]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell aims at the middle of the start cells that drive it or that it drives, and a cell
# among new cells alone at the middle of the CONTROL registers. Averaging over new cells as well drew
# the register logic west along the strip towards the broadcast registers, 240 um away.
set targets [dict create]
set new_insts [concat $new_cells [list $flop]]
set home_xs {}
set home_ys {}
foreach key {enable cull_back front_cw} {
  lassign [centre [dict get $registers $key]] x y
  lappend home_xs $x
  lappend home_ys $y
}
set home [list [expr {[tcl::mathop::+ {*}$home_xs] / 3}] [expr {[tcl::mathop::+ {*}$home_ys] / 3}]]
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach neighbour [new_neighbours $inst] {
    if {[lsearch -exact $new_insts $neighbour] >= 0} continue
    lassign [centre $neighbour] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] > 0} {
    dict set targets [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  } else {
    dict set targets [$inst getName] $home
  }
}

set repeater [$block findInst eco_cull_front_front_repeater]
lassign [dict get $targets eco_cull_front_cull_front] east_x east_y
lassign [dict get $targets eco_cull_front_front_enable] west_x west_y
dict set targets [$repeater getName] [list [expr {($east_x + $west_x) / 2}] [expr {($east_y + $west_y) / 2}]]

set chain_register ""
set chain_distance 0
lassign [dict get $targets [$flop getName]] flop_x flop_y
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $flop} continue
  set out [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} continue
  set follower ""
  foreach iterm [$out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set follower $iterm
    }
  }
  if {$follower eq ""} continue
  lassign [centre $inst] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$chain_register eq "" || $distance < $chain_distance} {
    set chain_register $inst
    set chain_follower $follower
    set chain_distance $distance
  }
}
if {$chain_register eq ""} {
  error "no register of the top's chains to follow"
}
set chain_net [pin_net $chain_register QN]
$chain_follower disconnect
$chain_follower connect $flop_out
[$flop findITerm SI] connect $chain_net
dict set touched_nets [$chain_net getName] $chain_net
foreach pin {CLK SE} {
  set net [pin_net $chain_register $pin]
  [$flop findITerm $pin] connect $net
  dict set touched_nets [$net getName] $net
}
puts [format "scan: %s follows %s (%.1f um away) and leads to %s" [$flop getName] [$chain_register getName] \
  [ord::dbu_to_microns $chain_distance] [[$chain_follower getInst] getName]]

# free sites: a span of a row that holds no cell but fill. Fill that a new cell covers is removed,
# and the rest of its span is filled again at the end
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
set fill_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || $inst in $new_insts} continue
  set box [$inst getBBox]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    dict lappend fill_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  } else {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    error "the start layout has a hard placement blockage, which the site search does not read"
  }
}

# the gaps of a row segment, between the cells other than fill
proc row_gaps {row} {
  set box [$row getBBox]
  set y [$box yMin]
  set spans {}
  if {[dict exists $::occupied $y]} {
    set spans [lsort -integer -index 0 [dict get $::occupied $y]]
  }
  set gaps {}
  set x [$box xMin]
  foreach span $spans {
    lassign $span a b
    if {$b <= $x || $a >= [$box xMax]} continue
    if {$a > $x} {
      lappend gaps [list $x $a]
    }
    set x [expr {max($x, $b)}]
  }
  if {$x < [$box xMax]} {
    lappend gaps [list $x [$box xMax]]
  }
  return $gaps
}

set removed_fill {}
proc place_new {inst} {
  lassign [dict get $::targets [$inst getName]] tx ty
  set width [[$inst getMaster] getWidth]
  set best ""
  set rows {}
  foreach row [$::block getRows] {
    set dy [expr {abs([[$row getBBox] yMin] + $::row_height / 2 - $ty)}]
    if {$dy <= 20 * $::row_height} {
      lappend rows [list $dy $row]
    }
  }
  foreach candidate [lsort -integer -index 0 $rows] {
    lassign $candidate dy row
    if {$best ne "" && $dy >= [lindex $best 0]} break
    set origin [[$row getBBox] xMin]
    foreach gap [row_gaps $row] {
      lassign $gap a b
      if {$b - $a < $width} continue
      set x [expr {$origin + round(($tx - $width / 2 - $origin) / double($::site_width)) * $::site_width}]
      set x [expr {min(max($x, $a), $b - $width)}]
      set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x [[$row getBBox] yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    error "no free site within 20 rows of [$inst getName]"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend ::occupied $y [list $x [expr {$x + $width}]]
  if {[dict exists $::fill_cells $y]} {
    set kept {}
    foreach fill [dict get $::fill_cells $y] {
      lassign $fill a b fill_inst
      if {$a < $x + $width && $b > $x} {
        lappend ::removed_fill [$fill_inst getName]
        odb::dbInst_destroy $fill_inst
      } else {
        lappend kept $fill
      }
    }
    dict set ::fill_cells $y $kept
  }
  puts [format "placed %-40s %-22s at %8.3f %7.3f, %.1f um from its aim" [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cost]]
}

place_new $flop
foreach inst $new_cells {
  place_new $inst
}

# the touched nets are routed again, after the new cells' pins are in place
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router moves wires of other nets to make way, even under dont_touch: 376 nets of the base top
# were routed anew around the first ECO. Every other net with wire near the touched ones is therefore
# held while they are routed: its wire is detached and stands in as special wire, which the router
# cannot move, and is attached again afterwards.
proc grown {box margin} {
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set margin [ord::microns_to_dbu 5.0]
set areas {}
foreach net [dict values $touched_nets] {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    lappend areas [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  }
}
set held {}
foreach net [$block getNets] {
  if {[dict exists $touched_nets [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {$box eq "NULL"} continue
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach area $areas {
    lassign $area a0 b0 a1 b1
    if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
      lappend held [list $net $wire]
      break
    }
  }
}
# the wire of a held net as rectangles, by layer
proc wire_rects {wire} {
  set rects {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
    set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
    foreach part [$via getBoxes] {
      lappend rects [list [$part getTechLayer] [expr {[$part xMin] + $origin_x}] [expr {[$part yMin] + $origin_y}] \
        [expr {[$part xMax] + $origin_x}] [expr {[$part yMax] + $origin_y}]]
    }
  }
  return $rects
}

# A net whose wire on M1 to M2 crosses a new cell must make way for it, so it is not held
set cell_boxes {}
set clearance [ord::microns_to_dbu 0.1]
foreach inst $new_insts {
  lappend cell_boxes [grown [$inst getBBox] $clearance]
}
set held_pairs {}
set released 0
foreach pair $held {
  lassign $pair net wire
  set rects [wire_rects $wire]
  set crossing 0
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    if {[$layer getName] ni {M1 V1 M2}} continue
    foreach box $cell_boxes {
      lassign $box a0 b0 a1 b1
      if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
        set crossing 1
        break
      }
    }
    if {$crossing} break
  }
  if {$crossing} {
    incr released
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
  }
  $wire detach
  $net setSpecial
  lappend held_pairs $pair
}
set held $held_pairs
puts "released $released nets whose wire crosses a new cell"
puts "held [llength $held] nets near the touched ones"
set violation_report $report_dir/eco_route_drc.rpt
detailed_route -output_drc $violation_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
foreach pair $held {
  lassign $pair net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
if {[file exists $violation_report] && [regexp -line {^violation type:} [exec cat $violation_report]]} {
  write_db $design_dir/eco_violations.odb
  error "the ECO's routes leave violations, see $violation_report"
}

# fill where fill was removed
filler_placement -prefix ECO_FILLER_ [concat {*}[lmap flavor $threshold_flavors {
  list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}]]
global_connect

# no start cell moved, resized or removed, fill that a new cell took aside
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_places $name]} {
      puts "start cell changed: $name"
      incr changed
    }
    dict unset start_places $name
  }
}
foreach name [dict keys $start_places] {
  if {$name ni $removed_fill} {
    puts "start cell removed: $name"
    incr changed
  }
}
if {$changed > 0} {
  error "$changed start cells moved, changed or were removed"
}
check_placement -verbose -report_file_name $report_dir/eco_check_placement.rpt
check_supplies

write_db $design_dir/10_final.odb
write_def $design_dir/final.def
write_verilog $design_dir/final.v

# the start's chain list with the new register in its place
set chains_in [open $build_dir/binner-$variant/5_stitch.chains]
set chains_out [open $design_dir/final.chains w]
set placed_in_chain 0
while {[gets $chains_in line] >= 0} {
  puts $chains_out $line
  set split [string first " " $line]
  set chain [string range $line 0 [expr {$split - 1}]]
  set name [string range $line [expr {$split + 1}] end]
  if {$name eq [$chain_register getName]} {
    puts $chains_out "$chain [$flop getName]"
    incr placed_in_chain
  }
}
close $chains_in
close $chains_out
if {$placed_in_chain != 1} {
  error "[$chain_register getName] is on $placed_in_chain lines of the start's chain list"
}

# what the ECO added and took, for its record
set record [open $report_dir/eco_cells.rpt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $record [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach name $removed_fill {
  puts $record "fill_removed $name"
}
foreach name [lsort [dict keys $touched_nets]] {
  puts $record "net $name"
}
puts $record "scan_after [$chain_register getName]"
puts $record "scan_before [[$chain_follower getInst] getName]"
close $record

# final timing on extracted wires
source $::env(STAGE_HOOKS)/extract.tcl
write_spef $design_dir/final.spef
report_stage 10_final
report_hold 10_final
report_clock_tree $report_dir/10_clock_tree.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/10_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/10_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/10_electrical.rpt

# the paths through the new cells
set eco_pins [get_pins -of_objects [get_cells [lmap inst $new_insts {$inst getName}]]]
report_checks -path_delay max -through $eco_pins -group_path_count 10 -format full_clock \
  -fields {slew capacitance fanout} > $report_dir/eco_setup_paths.rpt
report_checks -path_delay min -through $eco_pins -group_path_count 10 -format full_clock \
  -fields {slew capacitance fanout} > $report_dir/eco_hold_paths.rpt

# The stage repairs nothing, so it stops where the change misses timing or the slew limit of the
# specification (0.32 ns) anywhere
set_max_transition 320 [current_design]
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.rpt
set misses {}
foreach {file pattern} [list $report_dir/eco_setup_paths.rpt {VIOLATED} $report_dir/eco_hold_paths.rpt {VIOLATED} \
    $report_dir/eco_electrical.rpt {VIOLAT}] {
  if {[regexp $pattern [exec cat $file]]} {
    lappend misses [file tail $file]
  }
}
if {[llength $misses] > 0} {
  error "the ECO misses in [join $misses {, }], which this stage does not repair"
}
