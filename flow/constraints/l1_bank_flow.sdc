source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate.
set sram_views [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram_views
set_timing_derate -late 1.10 -cell_delay $sram_views

# CLK PORTS
# Every bank port is one register from the boundary, so the spine side of each port path
# gets 545 (60% of the period) and the bank keeps the rest. This holds for the dispatch,
# release, invalidate, fill, return, miss, counter, reset and scan ports alike. Scan enable
# is left free here, unlike in the functional mode, so the flow times the shift paths
# through the scan muxes and repairs their hold.
set clk_outside [at_mean_arrival clk]
set bank_inputs [all_inputs -no_clocks]
set bank_outputs [all_outputs]
set_input_delay {*}$clk_outside -max 545 $bank_inputs
set_input_delay {*}$clk_outside -min 0 $bank_inputs
set_output_delay {*}$clk_outside -max 545 $bank_outputs
set_output_delay {*}$clk_outside -min 0 $bank_outputs
