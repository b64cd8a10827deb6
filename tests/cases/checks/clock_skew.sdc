create_clock -name clk -period 909 [get_ports clk]
set_input_delay -clock clk 300 [get_ports a*]
set_output_delay -clock clk 300 [get_ports y*]
