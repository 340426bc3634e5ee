lassign $argv level result_dir
set platform /opt/orfs/flow/platforms/asap7
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# slow corner cells, all three thresholds
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# flops map to DFFHQNx1-x3, whose scan twins are swapped in after the floorplan. DFFHQx4 has no scan twin,
# and latches and flops with asynchronous pins are barred too
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# memories
read_liberty macros/[dict get {
    bin_partition sram_1r1w_128x64_mask
    setup_partition sram_1r1w_64x64
    binner sram_1r1w_64x64_wide
} $level]_ss.lib

# the top reads both partitions as hard blocks, or as black boxes before their first layout
if {$level eq "binner"} {
    foreach {partition abstract} {
        bin_partition build/bin_partition/abstract
        setup_partition build/setup_partition-base/abstract
    } {
        if {[file exists $abstract/${partition}_ss.lib]} {
            read_liberty $abstract/${partition}_ss.lib
        } else {
            flow_warning "$partition has no abstract yet and stays a black box without timing"
            read_rtl -blackbox $partition rtl/$partition.sv
        }
    }
}

# the top's cells are named after their modules, which its placement groups by
if {$level eq "binner"} {
    set_keep_hierarchy -all -across
}

# sources, one module a file
read_rtl -top $level -library_dir rtl rtl/binner_pkg.sv rtl/$level.sv

# registers keep their names and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the leaky twins are priced up, which keeps SLVT well under a quarter of the cells
set_layout_estimate -figures {leak_price 0.12}

read_sdc -read_dir /opt/signoff constraints/$level.sdc

# a late derate 5% over the layout's leaves room for the wires and repair that placement adds
set_timing_derate -late 1.10

# instantiated clock gates stay, the always-enabled ones too
set_dont_touch [get_cells -hierarchical *u_icg]

# the inner stages guide the equivalence check from the RTL to the layout's netlist
synthesize -effort medium -stages $result_dir/synth_stages
report_results
report_results > $result_dir/synth_results.txt
report_cell_usage -flat > $result_dir/synth_cells.txt
report_checks -path_count 5 > $result_dir/synth_paths.txt
report_estimate > $result_dir/synth_estimate.txt
write_netlist -flat -paths $result_dir/1_synth.v

# threshold mix
set channel [open $result_dir/1_synth.v]
set netlist [read $channel]
close $channel
foreach vt {L R SL} {
    set count($vt) [regexp -all -line "^\\s*\\S+_ASAP7_75t_$vt\\s" $netlist]
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
set slvt_share [expr {100.0 * $count(SL) / max($cells, 1)}]
set summary [format "%s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $level $cells $count(L) $count(R) $count(SL) $slvt_share]
puts $summary
set channel [open $result_dir/synth_vt.txt w]
puts $channel $summary
close $channel
if {$slvt_share > 25} {
    flow_warning [format "SLVT is %.1f%% of the cells, over the quarter that the specification allows" $slvt_share]
}
