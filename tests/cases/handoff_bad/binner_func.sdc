set sdc_mode func
set clock_tree_built 1
create_clock -name clk -period 943 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
