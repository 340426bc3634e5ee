set design_input 3_pdn.odb
source [file join [file dirname [info script]] common.tcl]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "the netlist has no scan_en port"
}
set scan_en_net [$scan_en getNet]

# swap each flip-flop for its scan twin, which drives the same QN output
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavor]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net

  # SI loops back to the flop's own QN until the chains are stitched after global placement,
  # so its timing check has a clocked start and placement sees no chain wires yet
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  dict incr swapped "$master -> [$twin getName]"
}
global_connect

# every register must now be a scan flop
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$master isSequential]} {
    puts "register [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain registers are left without scan"
}

set report [open $report_dir/4_scan.rpt w]
dict for {swap count} $swapped {
  puts $report "$swap $count"
}
puts $report "scan flops [tcl::mathop::+ 0 {*}[dict values $swapped]]"
close $report
puts [exec cat $report_dir/4_scan.rpt]

write_db $design_dir/4_scan.odb
