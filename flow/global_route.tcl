# Global routing and repair

source flow/corners.tcl
read_db $flow_out/6_shift_hold.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/wire_rc.tcl

# Route on Metal2 to Metal5
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $flow_out/reports
global_route -congestion_report_file $flow_out/reports/congestion.rpt

# Repair on the routed estimate
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
source flow/supplies.tcl
global_route -congestion_report_file $flow_out/reports/congestion.rpt

# Protect gates from long wires
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
source flow/supplies.tcl

# Report the routed estimate
estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1 -corner fast
report_checks -path_delay min -format end -group_path_count 1 -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "global route: setup %.3f ns (tns %.3f), hold %.3f ns" \
  [sta::worst_slack -max] [total_negative_slack -max] [sta::worst_slack -min]]

# Fill the rows
# Fill cells go in before detailed routing, which then routes around them.
# Decap cells are left out because they break Metal1 spacing here.
filler_placement $fill_cells
check_placement -verbose
source flow/supplies.tcl

write_db $flow_out/7_global_route.odb
puts "global route: saved $flow_out/7_global_route.odb"
