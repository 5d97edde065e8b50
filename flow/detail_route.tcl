# Detailed routing

source flow/corners.tcl
read_db $flow_out/7_route_shift_hold.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/wire_rc.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
file mkdir $flow_out/reports
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $flow_out/reports/route_drc.rpt

# Count what the router left
check_antennas
set report [open $flow_out/reports/route_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "detailed route: no marker could be read from the report, which is not empty"
}
puts "detailed route: $markers markers left"

write_db $flow_out/8_detail_route.odb
puts "detailed route: saved $flow_out/8_detail_route.odb"
