# Hold repair of the shift paths on the routed estimate

source flow/corners.tcl
read_db $flow_out/7_global_route.odb
set ::clock_tree_built 1

# Time the chains and crossings under the shift constraints alone
# Routing makes the clk_cfg tree end later against the other trees than the
# placement estimate of the shift hold repair foresaw, so paths from the
# other domains into clk_cfg lose hold. They are repaired again here, on the
# global routes, before detailed routing.
read_sdc constraints/demod_shift.sdc
source flow/wire_rc.tcl

# Route again around the repair cells
remove_fillers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
puts [format "route shift hold: before repair %.3f ns" [sta::worst_slack -min]]

repair_timing -hold -hold_margin $route_shift_hold_margin
detailed_placement
check_placement -verbose
source flow/supplies.tcl
global_route -congestion_report_file $flow_out/reports/congestion_shift.rpt
estimate_parasitics -global_routing
puts [format "route shift hold: after repair %.3f ns, setup %.3f ns" [sta::worst_slack -min] [sta::worst_slack -max]]

# Fill the rows again
filler_placement $fill_cells
check_placement -verbose
source flow/supplies.tcl

write_db $flow_out/7_route_shift_hold.odb
puts "route shift hold: saved $flow_out/7_route_shift_hold.odb"
