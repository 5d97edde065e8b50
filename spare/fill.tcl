# Spare ECO: rows filled again

source flow/libraries.tcl
set spare_out $::env(SPARE_OUT)
read_db $spare_out/spare_5_global_route.odb

filler_placement $fill_cells
check_placement -verbose
source flow/supplies.tcl

set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_count
  }
}
puts "spare fill: $fill_count fill cells"
write_db $spare_out/spare_6_fill.odb
puts "spare fill: saved $spare_out/spare_6_fill.odb"
