set design_input 9_route.odb
if {$::env(LEVEL) eq "binner"} {
  set design_input 9_hold.odb
}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source $project_dir/scripts/clock_tree_report.tcl
source $project_dir/scripts/stage_hold.tcl

# plain fill of every threshold flavor, since decap cells added after routing can break spacing to the wires
filler_placement [concat {*}[lmap flavor $threshold_flavors {
  list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}]]
global_connect

# The top's supply pins are its M9 straps too, where the chip's grid meets the block. Fed only at the
# die's east and west edges on M8, the middle of the south strip dropped 3.9%.
if {$level eq "binner"} {
  set m9 [[$block getTech] findLayer M9]
  foreach net_name {VDD VSS} {
    set bpin [lindex [[$block findBTerm $net_name] getBPins] 0]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
          odb::dbBox_create $bpin $m9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        }
      }
    }
  }
}

# The rail stacks' V1 arrays fill their M2 pads to within 2 nm, and the deck wants 5 nm of M2 beyond
# a cut that has another V1 within 30 nm of its corner (V1.S.3). Each array drops a cut and keeps its
# pads, so that no shape grows. This is done here and not with the grid, because any change to the
# grid moves the top's route, and the same change there left the merge compare 112 ps short.
if {$level eq "binner"} {
  foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne "V1" || [$params getNumCutCols] < 2} continue
    set cap [$params getXTopEnclosure]
    if {$cap >= [ord::microns_to_dbu 0.005]} continue
    set cut [$params getXCutSize]
    set spacing [$params getXCutSpacing]
    set columns [$params getNumCutCols]
    set pad [expr {$columns * $cut + ($columns - 1) * $spacing + 2 * $cap}]
    incr columns -1
    set new_cap [expr {($pad - $columns * $cut - ($columns - 1) * $spacing) / 2}]
    $params setNumCutCols $columns
    $params setXTopEnclosure $new_cap
    $params setXBottomEnclosure [expr {$new_cap - $cap}]
    $via setViaParams $params
    puts "[$via getName]: $columns cuts, [ord::dbu_to_microns $new_cap] um of M2 beyond the outer ones"
  }
}
check_placement -verbose -report_file_name $report_dir/10_check_placement.rpt
check_supplies

write_db $design_dir/10_final.odb
write_def $design_dir/final.def
write_verilog $design_dir/final.v

# final timing on extracted wires
if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/extract.tcl]} {
  source $::env(STAGE_HOOKS)/extract.tcl
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
write_spef $design_dir/final.spef
report_stage 10_final
report_hold 10_final
report_clock_tree $report_dir/10_clock_tree.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/10_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
  > $report_dir/10_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/10_electrical.rpt
