if {![info exists sdc_mode]} {
    set sdc_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set core_period [dict get {func 943 shift 10000} $sdc_mode]

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan enable
if {$sdc_mode eq "func"} {
    # scan_en is low outside shift, so registers and clock gates capture on their functional enables
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# boundary budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set boundary [expr {round(0.7 * $core_period)}]

# reset and scan
set_input_delay {*}$core_edge -max $boundary [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$core_edge -max $boundary [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# partition index
set_input_delay {*}$core_edge -max $boundary [get_ports partition_index*]
set_input_delay {*}$core_edge -min 0 [get_ports partition_index*]

# setup packets
set_input_delay {*}$core_edge -max $boundary [get_ports {pkt_valid pkt_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {pkt_valid pkt_data*}]
set_output_delay {*}$core_edge -max $boundary [get_ports pkt_credit]
set_output_delay {*}$core_edge -min 0 [get_ports pkt_credit]

# record stream
set_output_delay {*}$core_edge -max $boundary [get_ports {rec_valid rec_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {rec_valid rec_data*}]
set_input_delay {*}$core_edge -max $boundary [get_ports rec_credit]
set_input_delay {*}$core_edge -min 0 [get_ports rec_credit]
