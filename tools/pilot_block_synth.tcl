# Synthesis of release 2.1's pilot phase with its output stage

set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 4

# Read the cells
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Keep registers as written
# The macros' behavioural models are built as registers, so the memory limit
# must hold one 512x32 array.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_memory_limit 16384

# Read the design with the macro models
read_rtl -top $top -define FUNCTIONAL {*}[lrange $argv 2 end]

create_clock -name clk_core -period 6.666 [get_ports clk]

# Build the netlist
synthesize -effort low -stages $out_dir/stages
report_design_area

write_netlist -flat $out_dir/$top.v
