# Synthesis with the SRAMs as register models

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(SYNTH_THREADS)

# Read the cells alone
# The SRAM models come with the RTL, so no SRAM view is read.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef -library $platform_dir/lef/sg13g2_stdcell.lef

# Keep scan flops and spare clock gates out of mapping
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep registers as written
# The memory limit must hold one 1024x32 array, so that every model is built
# as registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_memory_limit 32768

# Read the design and the functional constraints
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build the netlist
synthesize -effort low -stages $out_dir/stages
report_design_area

# Write the netlist
write_netlist -flat $out_dir/$top.v
