# Metal-only change: detailed routing

source flow/libraries.tcl
set metal_out $::env(METAL_OUT)
set_thread_count $::env(METAL_THREADS)
read_db $metal_out/metal_1_patch.odb

# Route with no repair, placement or fill
# Each of those can add, move or resize a cell, and the spares hold no diode.
file mkdir $metal_out/reports
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $metal_out/reports/route_drc.rpt

# Count the router's markers
set report [open $metal_out/reports/route_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "metal detail route: no marker could be read from the report, which is not empty"
}
puts "metal detail route: $markers markers left"

# Check antennas on the changed nets
check_antennas -report_file $metal_out/reports/antenna.rpt
set antenna_nets [ant::antenna_violation_count]
puts "metal detail route: $antenna_nets nets break the antenna rule"

write_db $metal_out/metal_2_detail_route.odb
puts "metal detail route: saved $metal_out/metal_2_detail_route.odb"
