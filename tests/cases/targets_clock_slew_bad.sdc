create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

# clock tree slew
set_max_transition 60 -clock_path [get_clocks clk]
