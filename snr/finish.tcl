# Release 2.2 final database, netlist and parasitics

source flow/corners.tcl
set eco_out $::env(ECO_OUT)
set_thread_count $::env(ECO_THREADS)
read_db $eco_out/eco_5_fix.odb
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
write_db $eco_out/9_final.odb
write_def $eco_out/9_final.def
write_verilog $eco_out/9_final.v
write_verilog -include_pwr_gnd $eco_out/9_final_power.v

# Extract and write parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_out/9_final.spef
read_spef $eco_out/9_final.spef

# Report timing on extracted wires
file mkdir $eco_out/reports
set report $eco_out/reports/final_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -corner fast -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -corner slow -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -corner slow >> $report
report_clock_latency -corner fast >> $report
puts [format "snr finish: setup %.3f ns (tns %.3f), hold %.3f ns" \
  [sta::worst_slack -max] [total_negative_slack -max] [sta::worst_slack -min]]
puts "snr finish: saved $eco_out/9_final.odb and $eco_out/9_final.def"
