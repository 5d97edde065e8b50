# demod func mode constraints, written from the routed block
current_design demod
create_clock -name clk_fec -period 10.0 [get_ports {clk_fec}]
set_clock_uncertainty -setup 0.3000 clk_fec
set_clock_uncertainty -hold 0.0500 clk_fec
set_clock_latency -min 0.2814 [get_clocks {clk_fec}]
set_clock_latency -max 0.6319 [get_clocks {clk_fec}]
set_input_delay 0.0000 -clock [get_clocks {clk_fec}] -min -add_delay [get_ports {m_axis_tready}]
set_input_delay 4.7 -clock [get_clocks {clk_fec}] -max -add_delay [get_ports {m_axis_tready}]
set_output_delay 0.0000 -clock [get_clocks {clk_fec}] -min -add_delay [get_ports {m_axis_tvalid}]
set_output_delay 4.7 -clock [get_clocks {clk_fec}] -max -add_delay [get_ports {m_axis_tvalid}]
set_load -pin_load 0.0200 [get_ports {m_axis_tvalid}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
