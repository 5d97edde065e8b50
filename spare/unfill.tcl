# Spare ECO: fill taken out

source flow/libraries.tcl
set spare_out $::env(SPARE_OUT)
read_db $::env(SPARE_BASE)/9_final.odb

set block [ord::get_db_block]
set fill_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fill_count
  }
}
remove_fillers
puts "spare unfill: $fill_count fill cells taken out, [llength [$block getInsts]] cells left"

write_db $spare_out/spare_1_unfill.odb
puts "spare unfill: saved $spare_out/spare_1_unfill.odb"
