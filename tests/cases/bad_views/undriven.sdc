create_clock -name clk -period 1111 [get_ports clk]
set_load 5 [all_outputs]
