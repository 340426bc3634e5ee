set design_input 5_gpl.odb
source [file join [file dirname [info script]] common.tcl]

# scan pin pairs of this level's own chains, by clock
set chain_ports [dict get {
  bin_partition {clk {0 1 2 3}}
  setup_partition {clk {0 1 2 3}}
  binner {clk {20 21} ring_clk {22}}
} $level]

# the port at the root of a clock net, through buffers and clock gates
proc clock_source {net} {
  global clock_of_net
  set start $net
  while {![info exists clock_of_net($net)]} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set clock_of_net($net) [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  set clock_of_net($start) $clock_of_net($net)
}

# scan flops by clock, and the first stages of synchronizers
set flops {}
set first_stages {}
set names {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_ports $clock]} {
    error "[$inst getName] is clocked from $clock, which has no scan chain"
  }
  dict lappend flops $clock $inst
  if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> scope] &&
      [lsearch -glob $names "$scope.stage2*"] >= 0} {
    lappend first_stages $inst
  }
}

dict for {clock indexes} $chain_ports {
  if {![dict exists $flops $clock] || [llength [dict get $flops $clock]] < [llength $indexes]} {
    error "$clock has too few scan flops for chains $indexes"
  }
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
proc port_location {name} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc nearest {members point excluded} {
  set best NULL
  foreach inst $members {
    if {$inst in $excluded} {
      continue
    }
    set gap [distance [location $inst] $point]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} {
    error "no flop may close the chain"
  }
  return $best
}

# The strip's broadcast registers are clocked 60 ps ahead of the others, so none of them opens or closes
# a chain: as the last flop of chain 21 one stood 58 ps from the mean of the port registers, over the
# port skew limit of 47 ps.
set early {}
if {$level eq "binner" && $variant eq "strip"} {
  set gate [$block findInst u_broadcast.u_packet_gate.u_icg]
  if {$gate eq "NULL"} {
    error "the netlist has no u_broadcast.u_packet_gate.u_icg"
  }
  set early [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
  }]
  puts "[llength $early] broadcast registers neither open nor close a chain"
}

# order each clock's flops along a serpentine of horizontal bands, then cut it into balanced chains
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set band [expr {20 * $row_height}]
# At the top, flops of one clock gate follow each other within 10 um of a band. Shift paths from one
# record queue entry's gated tree into another's missed hold by 17 ps at FF after routing, where the two
# trees' arrivals had moved 90 ps apart.
set bucket [expr {$level eq "binner" ? 10.0 : 0.0}]
set chains {}
dict for {clock members} $flops {
  set keyed [lmap inst $members {
    lassign [location $inst] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    set gate [expr {$bucket > 0 ? [[[$inst findITerm CLK] getNet] getName] : ""}]
    set span [expr {$bucket > 0 ? int(floor($along / $bucket)) : 0}]
    list $row $span $gate $along $inst
  }]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [lsort -real -index 3 $keyed]]]] {
    lindex $entry 4
  }]
  set indexes [dict get $chain_ports $clock]
  set count [llength $indexes]
  set total [llength $ordered]
  set start 0
  set number 0
  foreach index $indexes {
    set length [expr {$total / $count + ($number < $total % $count)}]
    incr number
    set chain [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # the flops nearest the scan pins open and close the chain, since the port paths are timed in func mode too.
    # a synchronizer's first stage never closes a chain, or its output would reach a port
    set from [port_location "scan_in\[$index\]"]
    set to [port_location "scan_out\[$index\]"]
    set first [nearest $chain $from $early]
    set chain [linsert [lsearch -all -inline -not -exact $chain $first] 0 $first]
    set last [nearest [lrange $chain 1 end] $to [concat $first_stages $early]]
    set chain [linsert [lsearch -all -inline -not -exact $chain $last] end $last]
    dict set chains $index [list $clock $chain]
  }
}

# take a port off its tie cell, and remove the tie cell and its buffers once nothing else reads them
proc release_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set readers 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr readers
      }
    }
    if {$readers > 0} {
      break
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} {
        odb::dbInst_destroy $inst
      } elseif {[string match BUF* $master]} {
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
      } else {
        break
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# stitch each chain from scan_in through SI and QN to scan_out
set report [open $report_dir/5_scan_chains.rpt w]
puts $report "chain clock length polarity first last"
set listing [open $design_dir/5_stitch.chains w]
dict for {index entry} $chains {
  lassign $entry clock chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $listing "$index [$inst getName]"
  }
  release_port $scan_out
  $scan_out connect $previous

  # SDFH stores the complement of SI and drives QN from it, so each flop inverts the pattern
  set length [llength $chain]
  set polarity [expr {$length % 2 ? "inverted" : "same"}]
  puts $report "$index $clock $length $polarity [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
puts $report "synchronizer first stages [llength $first_stages], none at a chain's end"
close $listing
close $report
puts [exec cat $report_dir/5_scan_chains.rpt]

check_constraints $report_dir/5_stitch_check_setup.rpt

write_db $design_dir/5_stitch.odb
write_def $design_dir/5_stitch.def
write_verilog $design_dir/5_stitch.v
