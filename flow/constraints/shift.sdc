source /opt/signoff/sdc.tcl

# clocks
# the chip's clock generator bypasses its divider in test, so the tester drives both clock pins in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# mode
# shift mode holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan chains
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3000 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 3000 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# base and compressed streams
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tid}]
set_input_delay {*}$core -max 3000 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 3000 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# configuration interface
set config [at_mean_arrival cfg_clk]
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$config -max 3000 $axil_in
set_input_delay {*}$config -min 0 $axil_in
set_output_delay {*}$config -max 3000 $axil_out
set_output_delay {*}$config -min 0 $axil_out

# resets
# the resets are given a clock only so that every input is constrained. the bounds below replace their setup checks
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$config 0 [get_ports cfg_rst_n]
# rst_n is asynchronous at the pin and enters a two-flop synchronizer on clk. its wire to the first stage is bounded by one functional clk period
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer takes the reset at any phase, so the asynchronous pin has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous at the pin and enters a two-flop synchronizer on cfg_clk. its wire to the first stage is bounded by one functional cfg_clk period
set_max_delay 2500 -ignore_clock_latency -from [get_ports cfg_rst_n]
# the synchronizer takes the reset at any phase, so the asynchronous pin has no hold requirement
set_false_path -hold -from [get_ports cfg_rst_n]
