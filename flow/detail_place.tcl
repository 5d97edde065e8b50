# Design repair and detailed placement

source flow/libraries.tcl
read_db $flow_out/4_reset_tree.odb
read_sdc $::env(FUNC_SDC)
source flow/wire_rc.tcl

# Buffer the ports
buffer_ports -inputs -outputs

# Buffer high fanout nets
# scan_en and test_mode are held by case analysis in this mode, so -case_ports
# is needed for them to get a buffer tree at all.
estimate_parasitics -placement
repair_design -case_ports

# Repair setup before the tree
# Hold waits for the clock tree, because ideal clocks overstate the SRAMs'
# hold needs at their data pins.
estimate_parasitics -placement
repair_timing -setup

# Buffer the test ports
# buffer_ports passes over ports under case analysis, so the test ports get
# their buffer one by one, after timing repair, and keep it.
foreach port [get_ports {test_mode scan_en scan_in[*] scan_out[*]}] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name test_port_buffer -net_name test_port_net]
  set_dont_touch $buffer
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

source flow/supplies.tcl

write_db $flow_out/5_detail_place.odb
write_def $flow_out/5_detail_place.def
write_verilog $flow_out/5_detail_place.v
puts "detailed placement: saved $flow_out/5_detail_place.odb"
