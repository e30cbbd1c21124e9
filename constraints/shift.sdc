# dmas_slice, scan shift mode (ps, fF)

# Shift clocks, one on each clock pin, timed together
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# Test controls
# The tester holds both controls high for the whole shift, which selects
# the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells fakeram_256x128/fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells fakeram_256x128/fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Ports of the core domain, with scan chains 0 to 14
set core_inputs [get_ports {core_rst_n echo_valid echo_data[*] dly_valid dly_data[*] pix_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {echo_ready dly_ready pix_valid pix_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports of the fabric domain, with scan chain 15
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Clock crossings
# Shift keeps both clocks at 10 ns on separate ports, asynchronous to each
# other as in functional mode. No chain crosses a domain: chains 0 to 14 hold
# only core_clk flops and chain 15 only hclk flops. The paths that cross end
# on D pins, which the scan multiplexers do not select while scan_en is high,
# and the functional mode times them as crossings with their own bounds. Here
# they keep a bound of one shift period and no hold check, as the crossing
# rules ask.
set sync_inputs [get_pins -filter "full_name !~ u_reset_sync.*" *.stage_first*/D]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to $sync_inputs
set_false_path -hold -from [get_clocks hclk] -to $sync_inputs
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs

# The data copies of the START and status crossings, found as in the
# functional SDC: every flop of a crossing but its request, acknowledge and
# synchronizers. Their paths into the other domain end on D pins too.
set copy_filter "ref_name =~ *DF* && full_name !~ *_sync.* && full_name !~ *.request* && full_name !~ *.acknowledge*"
set start_copy [get_cells -filter $copy_filter u_start_cdc.*]
set status_copy [get_cells -filter $copy_filter u_status_cdc.*]
set_max_delay 10000 -ignore_clock_latency -from $start_copy -to [get_clocks core_clk]
set_false_path -hold -from $start_copy -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from $status_copy -to [get_clocks hclk]
set_false_path -hold -from $status_copy -to [get_clocks hclk]
