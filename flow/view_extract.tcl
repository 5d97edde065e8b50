# Nominal parasitics of the routed block

set flow_out $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)]} {
  set sram_masters $::env(SRAM_MASTERS)
}

# Read the routed layout
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $flow_out/9_final.def

# Extract with the kit's rules
# This is the extractor that sign-off times with, and the via resistances
# are the technology LEF's. The router's own extraction read 4% more
# capacitance and far less resistance from the same rules, which moved the
# worst shift setup slack by 35 ps against sign-off.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_out/scratch/nominal.spef
puts "extract: wrote $views_out/scratch/nominal.spef"
