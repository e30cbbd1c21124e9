# dmas_slice, functional mode (ps, fF)

# Core clock
# The core period in ps is the grade's: each configuration's mode sets
# CORE_PERIOD_PS (941 for dmas_slice, 833 for dmas_slice_1g2), and the flow
# exports it from the grade's design description. Every bound of one core
# period below follows it; the port budgets are the same in both grades.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "func.sdc: CORE_PERIOD_PS, the grade's core period in ps, is not set"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name hclk -period 3333 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# Scan and the reset bypass are used only on the tester, so the functional
# mode holds both controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Echo stream
set echo_inputs [get_ports {echo_valid echo_data[*]}]
set_input_delay {*}$core_outside -max 376 $echo_inputs
set_input_delay {*}$core_outside -min 0 $echo_inputs
set_output_delay {*}$core_outside -max 376 [get_ports echo_ready]
set_output_delay {*}$core_outside -min 0 [get_ports echo_ready]

# Delay stream
set delay_inputs [get_ports {dly_valid dly_data[*]}]
set_input_delay {*}$core_outside -max 471 $delay_inputs
set_input_delay {*}$core_outside -min 0 $delay_inputs
set_output_delay {*}$core_outside -max 471 [get_ports dly_ready]
set_output_delay {*}$core_outside -min 0 [get_ports dly_ready]

# Pixel stream
set_input_delay {*}$core_outside -max 518 [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pix_ready]
set pixel_outputs [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core_outside -max 518 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# AHB-Lite slave and its reset
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$fabric_outside -max 1500 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_outside -max 1500 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Scan ports carry nothing in functional mode: scan_en holds every flop on
# its D input and test_mode holds scan_out low. They keep the budget of the
# tightest core stream input, the delay stream's 471 ps, so that a tester
# or top-level path on them is bounded like the data ports.
# Chains 0 to 14 run on core_clk and chain 15 on hclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 471 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 471 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 471 [get_ports scan_in[15]]
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_in[15]]
set_output_delay {*}$fabric_outside -max 471 [get_ports scan_out[15]]
set_output_delay {*}$fabric_outside -min 0 [get_ports scan_out[15]]

# Core reset
# core_rst_n is asynchronous to both clocks and reaches only the first stage
# of the reset synchronizer. The input delay only makes the port a clocked
# startpoint. The bound is one core period, with no hold check.
set reset_first_stage [get_pins u_reset_sync.u_sync.stage_first*/D]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_first_stage
set_false_path -hold -from [get_ports core_rst_n] -to $reset_first_stage

# Clock crossings
set sync_inputs [get_pins -filter "full_name !~ u_reset_sync.*" *.stage_first*/D]
# The data copy is every flop of a crossing but its request, acknowledge
# and synchronizers. Synthesis names it after the crossing's output port,
# so it is found by exclusion rather than by name.
set copy_filter "ref_name =~ *DF* && full_name !~ *_sync.* && full_name !~ *.request* && full_name !~ *.acknowledge*"
set start_copy [get_cells -filter $copy_filter u_start_cdc.*]
set status_copy [get_cells -filter $copy_filter u_status_cdc.*]

# A synchronizer's first stage may go metastable, so its input gets one
# period of its own clock from the other domain and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $sync_inputs
set_false_path -hold -from [get_clocks hclk] -to $sync_inputs
set_max_delay 3333 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs

# A data copy is sampled no earlier than two edges of the destination clock
# after its request reaches the first stage, and request and copy load on
# the same source edge. One destination period leaves a full period for any
# skew between the request and the copy. The copy is held while it may be
# sampled, so it needs no hold check. Both exceptions end at the other
# clock: the copy's scan path into the next flop of its own chain stays
# timed for setup and hold like any path inside one clock.
set_max_delay $core_period -ignore_clock_latency -from $start_copy -to [get_clocks core_clk]
set_false_path -hold -from $start_copy -to [get_clocks core_clk]
set_max_delay 3333 -ignore_clock_latency -from $status_copy -to [get_clocks hclk]
set_false_path -hold -from $status_copy -to [get_clocks hclk]
