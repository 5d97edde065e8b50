# Metal-only change: final database, netlist and parasitics

source flow/corners.tcl
set metal_out $::env(METAL_OUT)
set_thread_count $::env(METAL_THREADS)
read_db $metal_out/metal_2_detail_route.odb
set ::clock_tree_built 1
read_sdc constraints/demod_func.sdc
source flow/wire_rc.tcl

# Check the finished layout
check_placement -verbose
source flow/supplies.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas

# Save the layout before extraction, which drops the router's patches
write_db $metal_out/9_final.odb
write_def $metal_out/9_final.def
write_verilog $metal_out/9_final.v
write_verilog -include_pwr_gnd $metal_out/9_final_power.v

# Extract and write parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $metal_out/9_final.spef
read_spef $metal_out/9_final.spef

# Report timing on extracted wires
file mkdir $metal_out/reports
set report $metal_out/reports/final_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -corner fast -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -corner slow -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -corner slow >> $report
report_clock_latency -corner fast >> $report
puts [format "metal finish: setup %.3f ns (tns %.3f), hold %.3f ns" \
  [sta::worst_slack -max] [total_negative_slack -max] [sta::worst_slack -min]]
puts "metal finish: saved $metal_out/9_final.odb and $metal_out/9_final.def"
