# Reset tree check case constraints

# Clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_cfg -period 16.666 [get_ports clk_cfg]
create_clock -name clk_adc -period 10.417 [get_ports clk_adc]
create_clock -name clk_fec -period 10.0 [get_ports clk_fec]
set_propagated_clock [all_clocks]

# Synchronizers in use
set_case_analysis 0 [get_ports test_mode]
