source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate. Each is derated only
# where this level loads it, because an empty cell list would derate the whole design.
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set views [get_lib_cells -quiet */$macro]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late 1.10 -cell_delay $views
  }
}

# CLK PORTS
set clk_outside [at_mean_arrival clk]

# West edge
set west_inputs [get_ports {req_valid req_line* req_quad* req_tag* ret_ready}]
set west_outputs [get_ports {req_ready ret_valid ret_data* ret_tag*}]
set_input_delay {*}$clk_outside -max 364 $west_inputs
set_input_delay {*}$clk_outside -min 0 $west_inputs
set_output_delay {*}$clk_outside -max 364 $west_outputs
set_output_delay {*}$clk_outside -min 0 $west_outputs

# East edge
set east_inputs [get_ports {miss_ready fill_valid fill_data* fill_id*}]
set east_outputs [get_ports {miss_valid miss_line* miss_id* fill_ready}]
set_input_delay {*}$clk_outside -max 455 $east_inputs
set_input_delay {*}$clk_outside -min 0 $east_inputs
set_output_delay {*}$clk_outside -max 455 $east_outputs
set_output_delay {*}$clk_outside -min 0 $east_outputs

# Scan chains 0 to 2 and the bank chains, 30% of the period outside
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$clk_outside -max 273 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 273 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# Scan enable
# It is left free here, unlike in the functional mode, so the flow times the shift paths
# through the scan muxes and repairs their hold.
set_input_delay {*}$clk_outside -max 273 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# HCLK PORTS
set hclk_outside [at_mean_arrival hclk]

# AHB port and fabric reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan chain 3, 30% of the period outside
set hclk_scan_input [get_ports {scan_in[3]}]
set hclk_scan_output [get_ports {scan_out[3]}]
set_input_delay {*}$hclk_outside -max 750 $hclk_scan_input
set_input_delay {*}$hclk_outside -min 0 $hclk_scan_input
set_output_delay {*}$hclk_outside -max 750 $hclk_scan_output
set_output_delay {*}$hclk_outside -min 0 $hclk_scan_output

# CORE RESET
# rst_n is asserted asynchronously and released through the reset synchronizer, so its
# paths get a bound of one clk period in place of an input delay, and no hold check.
# The flow's own check of unconstrained endpoints does not count a bound alone, so the
# reset also gets an input delay here. Sign-off's functional mode bounds it without one.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous. Every crossing ends in a two-flop synchronizer or is a
# held register qualified by a synchronized handshake, so each path is bounded to one clk
# period and its hold check is dropped.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan_en reaches the hclk flops too, where the bound above would count it from clk's mean
# arrival and leave it a fifth of the period. Both clocks run at 10 ns in the shift mode,
# so here it gets the hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]

# hresetn also feeds the core's synchronizer of the fabric reset flag. That bound counts
# from the AHB input delay of 1250, so it is that delay plus one clk period.
set_max_delay 2159 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
