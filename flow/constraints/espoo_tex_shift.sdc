source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
# Scan enable is held high while the chains shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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
# Every port gets 3000 (30% of the shift period) outside the block.
set clk_outside [at_mean_arrival clk]

set clk_inputs [get_ports {req_valid req_line* req_quad* req_tag* ret_ready miss_ready fill_valid fill_data* fill_id*}]
set clk_outputs [get_ports {req_ready ret_valid ret_data* ret_tag* miss_valid miss_line* miss_id* fill_ready}]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Scan chains 0 to 2 and the bank chains
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$clk_outside -max 3000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# HCLK PORTS
set hclk_outside [at_mean_arrival hclk]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$hclk_outside -max 3000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 3000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan chain 3
set hclk_scan_input [get_ports {scan_in[3]}]
set hclk_scan_output [get_ports {scan_out[3]}]
set_input_delay {*}$hclk_outside -max 3000 $hclk_scan_input
set_input_delay {*}$hclk_outside -min 0 $hclk_scan_input
set_output_delay {*}$hclk_outside -max 3000 $hclk_scan_output
set_output_delay {*}$hclk_outside -min 0 $hclk_scan_output

# CORE RESET
# rst_n is asserted asynchronously and released through the reset synchronizer, so its
# paths get a bound of one shift period in place of an input delay, and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# The shift clocks are kept asynchronous as in the functional mode. No chain mixes the
# two clocks, so the bound of one shift period only covers functional crossing logic.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
