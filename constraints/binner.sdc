if {![info exists sdc_mode]} {
    set sdc_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set core_period [dict get {func 943 shift 10000} $sdc_mode]
set ring_period [dict get {func 5000 shift 10000} $sdc_mode]

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 150 [get_clocks ring_clk]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# edge budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# triangles, west
set_input_delay {*}$core_edge -max 380 [get_ports {tri_valid tri_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {tri_valid tri_data*}]
set_output_delay {*}$core_edge -max 380 [get_ports tri_ready]
set_output_delay {*}$core_edge -min 0 [get_ports tri_ready]

# memory fabric, south
set_input_delay {*}$core_edge -max 470 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp*}]
set_input_delay {*}$core_edge -min 0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp*}]
set_output_delay {*}$core_edge -max 520 [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_output_delay {*}$core_edge -min 0 [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]

# command processor sideband, east
set_input_delay {*}$core_edge -max 470 [get_ports {cp_credit_valid cp_credit_count*}]
set_input_delay {*}$core_edge -min 0 [get_ports {cp_credit_valid cp_credit_count*}]
set_output_delay {*}$core_edge -max 470 [get_ports {cp_ready cp_done_valid cp_done_batch* cp_done_error}]
set_output_delay {*}$core_edge -min 0 [get_ports {cp_ready cp_done_valid cp_done_batch* cp_done_error}]

# register ring, east
set_input_delay {*}$ring_edge -max 2250 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_edge -max 2250 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data*}]

# scan, north
# chain 22 shifts on ring_clk and the others on clk; scan_in takes a quarter of its clock's period in either mode.
# scan_out gets a quarter in shift, and a tenth in func, where it shows only the last flop of a chain
# and nothing outside reads it
set scan_out_share [dict get {func 0.1 shift 0.25} $sdc_mode]
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max [expr {round(0.25 * $core_period)}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {round($scan_out_share * $core_period)}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max [expr {round(0.25 * $ring_period)}] [get_ports {scan_in[22]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$ring_edge -max [expr {round($scan_out_share * $ring_period)}] [get_ports {scan_out[22]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[22]}]

# asynchronous resets
# both resets are asynchronous at the pins and only feed a synchronizer in their own domain, so they get a delay bound and no hold check
set asynchronous_inputs [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# crossings in the ring node
# requests and acknowledges cross through synchronizers, and their data is held until the far side answers,
# so these paths get a bound of one core period in place of a setup and hold check
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
