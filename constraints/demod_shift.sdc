# Scan shift constraints

# Clocks
# The tester drives the same 25 MHz shift clock into every clock port, so the
# four clocks share one waveform and every path between them is timed.
foreach clock_name {clk_core clk_cfg clk_adc clk_fec} {
  create_clock -name $clock_name -period 40.0 [get_ports $clock_name]
  set_clock_uncertainty -setup 1.2 [get_clocks $clock_name]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock_name]
}

# Test controls
# Hold the chains in shift and the reset synchronizers in bypass, so that each
# reset port drives its flops directly.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Boundary drivers and loads
set clock_ports [get_ports {clk_core clk_cfg clk_adc clk_fec}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# Scan ports
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_cfg clk_adc clk_fec}
for {set chain 0} {$chain < 8} {incr chain} {
  set outside [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$outside -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Reset ports
# Recovery and removal are timed from the port on the domain's own clock.
foreach {reset_name clock_name} {rst_core_n clk_core rst_cfg_n clk_cfg rst_adc_n clk_adc rst_fec_n clk_fec} {
  set outside [at_mean_arrival $clock_name]
  set_input_delay {*}$outside -max 10.0 [get_ports $reset_name]
  set_input_delay {*}$outside -min 0.0 [get_ports $reset_name]
}

# Functional ports on the tester
set outside [at_mean_arrival clk_adc]
set_input_delay {*}$outside -max 10.0 [get_ports {in_valid in_i[*] in_q[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_i[*] in_q[*]}]

set outside [at_mean_arrival clk_fec]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$outside -max 10.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 10.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

set outside [at_mean_arrival clk_cfg]
set control_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$outside -max 10.0 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 10.0 $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs
