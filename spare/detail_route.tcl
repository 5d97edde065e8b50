# Spare ECO: detailed routing

source flow/libraries.tcl
set spare_out $::env(SPARE_OUT)
set_thread_count $::env(SPARE_THREADS)
read_db $spare_out/spare_6_fill.odb

file mkdir $spare_out/reports
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $spare_out/reports/route_drc.rpt
check_antennas

# Count the router's markers
set report [open $spare_out/reports/route_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "spare detail route: no marker could be read from the report, which is not empty"
}
puts "spare detail route: $markers markers left"

write_db $spare_out/spare_7_detail_route.odb
puts "spare detail route: saved $spare_out/spare_7_detail_route.odb"
