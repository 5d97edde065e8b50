# VERONICA-DEMOD inner demodulator with the signal-to-noise estimate added
# to release 2.1's routed block: the specification's limits, and the power
# at the workload
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the 31,000-cell placed estimate

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# Scan shift: every clock port carries the 25 MHz shift clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Functional clocks: hold 50 ps, setup 3% of the period
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# clk_cfg is clk_core divided by two, edge-aligned: exactly twice its period
[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 10.417
uncertainty_ns = [0.05, 0.3125]

[[timing.clock]]
name = ["clk_fec"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Symbol input on clk_adc
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 4.7]

# Output stream and tready on clk_fec
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# AXI4-Lite on clk_cfg
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Tester budget for every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Boundary drivers and loads
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput: core cycles per input symbol
[[goal]]
figure = "bench_cycles_per_symbol"
max = 2.0

# Clock stop and restart run: under 50,000 cycles
[[goal]]
figure = "bench_stop_restart_cycles"
max = 49999

# Outline frozen at RTL freeze: 3:2 at 53% starting utilization
# (die 2,142.24 x 1,436.40 um)
[[goal]]
figure = "die_area_um2"
max = 3077115

# Power at the workload: the testbench's workload run on the final netlist,
# the whole run, functional mode, typical corner; at most 40.5 mW, 20% below
# release 1.3's 50.7 mW
[power]
mode = "func"
workload = "test=workload"
from_ns = 0

[[goal]]
figure = "power_mw"
max = 40.5
