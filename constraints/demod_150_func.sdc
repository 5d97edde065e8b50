# Functional mode constraints of the 150 MHz speed grade
#
# Every bound that follows the core clock is derived here from its period:
# clk_cfg is twice it, the setup uncertainty of each clock is 3% of its
# period, and the reset ports, the synchronizers' first stages and the input
# FIFO's storage are bounded by the shortest period in the block, which is
# clk_core's. The asynchronous clocks, the port budgets and the scan controls
# are those of the 120 MHz grade.

set core_period 6.666
set cfg_period [expr {2.0 * $core_period}]
set adc_period 10.417
set fec_period 10.0
set shortest_period [expr {min($core_period, $cfg_period, $adc_period, $fec_period)}]
proc setup_uncertainty {period} {
  return [format %.4f [expr {0.03 * $period}]]
}

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# The generator divides clk_core by two with rising edges aligned, so clk_cfg is
# defined on its own port at exactly twice the clk_core period, and every path
# between the two stays timed as synchronous.
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 $core_period] [get_ports clk_cfg]
set_clock_uncertainty -setup [setup_uncertainty $cfg_period] [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

create_clock -name clk_adc -period $adc_period [get_ports clk_adc]
set_clock_uncertainty -setup [setup_uncertainty $adc_period] [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]

create_clock -name clk_fec -period $fec_period [get_ports clk_fec]
set_clock_uncertainty -setup [setup_uncertainty $fec_period] [get_clocks clk_fec]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fec]

# Test controls
# Hold scan and the reset synchronizer bypass off, since the chip ties both
# pins low outside test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs
# The chip ties the scan inputs low outside test as well, so the chain
# paths from them carry no data in this mode. scan_out is held low by the
# AND with test_mode that ends each chain.
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# Symbol input
set outside [at_mean_arrival clk_adc]
set symbol_inputs [get_ports {in_valid in_i[*] in_q[*]}]
set_input_delay {*}$outside -max 4.7 $symbol_inputs
set_input_delay {*}$outside -min 0.0 $symbol_inputs

# Output stream
set outside [at_mean_arrival clk_fec]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$outside -max 5.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 5.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# AXI4-Lite control
# The fabric is far away, and its 9.0 ns do not shrink with the clock.
set outside [at_mean_arrival clk_cfg]
set control_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$outside -max 9.0 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 9.0 $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# Reset ports
# Each reset is asserted asynchronously and reaches only synchronizer flops
# here, at their clear pins or at the data pin of a crossing reset copy. Bound
# it by the shortest period in the block and release removal and hold,
# because the synchronizer's two stages absorb the release.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_adc_n rst_fec_n}]
set reset_endpoints [get_pins {*sync_stage1*/RESET_B *sync_stage2*/RESET_B *sync_stage1*/D}]
set_max_delay $shortest_period -ignore_clock_latency -from $reset_ports -to $reset_endpoints
set_false_path -hold -from $reset_ports -to $reset_endpoints

# Asynchronous crossings
# Pointer and flag bits enter the other domain only at a synchronizer's first
# stage. Bound each launch clock's paths there by the shortest period so that
# Gray pointer bits arrive within one cycle of each other, and release hold,
# which the two stages absorb.
set sync_first_stages [get_pins {*sync_stage1*/D}]
foreach launch {clk_core clk_cfg clk_adc clk_fec} {
  set_max_delay $shortest_period -ignore_clock_latency -from [get_clocks $launch] -to $sync_first_stages
}
set_false_path -hold -to $sync_first_stages

# Input FIFO words are read in clk_core only once the synchronized write
# pointer covers them, so their value has settled for two core cycles. Bound
# the path from the storage registers by one core period.
set input_storage [get_cells {*u_in_fifo*storage*}]
set_max_delay $core_period -ignore_clock_latency -from $input_storage -to [get_clocks clk_core]
set_false_path -hold -from $input_storage -to [get_clocks clk_core]

# Pilot buffer reads
# A pilot_ram read takes 6.6 ns at the slow corner, so each clk_core read is
# spread over two cycles: the capture register loads only on the second-stage
# flag of its macro's read enable, two edges after the macro samples the read,
# and the read enable and address stay still in between. An assertion in
# pilot_phase checks this in every testbench run. Hold is checked against the
# launching edge, since the capture register does not load at the edge after.
# The first placement of release 2.1's RTL, whose reads are single-cycle, is
# timed without these lines.
if {![info exists single_cycle_reads] || !$single_cycle_reads} {
  if {[llength [get_cells -quiet {u_pilot_phase.read_second*}]] != 4} {
    error "pilot reads: no second-stage read flags, so the reads are not two-cycle"
  }
  set pilot_macros [get_cells {u_pilot_phase.pilot_ram*.u_macro}]
  set pilot_capture [get_cells {u_pilot_phase.captured*}]
  set_multicycle_path -setup 2 -from $pilot_macros -to $pilot_capture
  set_multicycle_path -hold 1 -from $pilot_macros -to $pilot_capture
}
