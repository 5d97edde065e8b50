# Synthesis of the demodulator

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)]} {
  set sram_masters $::env(SRAM_MASTERS)
}

set_thread_count $::env(SYNTH_THREADS)

# Read slow corner views, cells first so that they set the units
# Cell views are the layout platform's copies of the kit's, as in layout.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# Read the layout views for the wire estimate
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef -library $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef -library $sram_dir/lef/$master.lef
}

# Keep scan flops and spare clock gates out of mapping
# Scan flops are swapped in after the floorplan. The kit's dfrbp_2 is left
# out as in its own platform settings.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep registers as written
# Registers stay one to one with the RTL and never hold their complement, so
# that the sign-off RTL check and the equivalence proof can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top $top {*}$::env(RTL_FILES)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build the netlist
synthesize -effort medium -stages $out_dir/stages

# Report area and timing
report_design_area
report_cell_usage -flat
report_results
report_checks -path_count 5

# Write the netlist
write_netlist -flat $out_dir/$top.v
