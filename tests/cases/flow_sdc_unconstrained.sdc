# clu_wedge constraints without output delays, so every output is unconstrained
create_clock -name clk -period 941 [get_ports clk]
set_input_delay -clock clk 517 [all_inputs -no_clocks]
