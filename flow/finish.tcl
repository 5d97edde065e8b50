# Final database, netlist and parasitics

source flow/corners.tcl
read_db $flow_out/8_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/wire_rc.tcl

# Check the finished layout
check_placement -verbose
source flow/supplies.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas

# Save the layout
# Extraction drops the router's patches from the database, so the layout is
# written first.
write_db $flow_out/9_final.odb
write_def $flow_out/9_final.def
write_verilog $flow_out/9_final.v
write_verilog -include_pwr_gnd $flow_out/9_final_power.v

# Extract and write parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/9_final.spef
read_spef $flow_out/9_final.spef

# Report timing on extracted wires
file mkdir $flow_out/reports
set report $flow_out/reports/final_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -corner fast -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -corner slow -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -corner slow >> $report
report_clock_latency -corner fast >> $report
puts [format "final: setup %.3f ns (tns %.3f), hold %.3f ns" \
  [sta::worst_slack -max] [total_negative_slack -max] [sta::worst_slack -min]]
puts "final: saved $flow_out/9_final.odb and $flow_out/9_final.def"
