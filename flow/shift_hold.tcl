# Hold repair of the shift paths

source flow/corners.tcl
read_db $flow_out/6_clock_tree.odb
set ::clock_tree_built 1

# Time the chains under the shift constraints alone
# Scan enable is held off in the functional mode, so chain paths and the
# paths into synchronizer first stages are timed for hold only here, where
# every clock port carries the one shift clock.
read_sdc constraints/demod_shift.sdc
source flow/wire_rc.tcl
estimate_parasitics -placement
puts [format "shift hold: before repair %.3f ns" [sta::worst_slack -min]]

repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
source flow/supplies.tcl

estimate_parasitics -placement
puts [format "shift hold: after repair %.3f ns, setup %.3f ns" [sta::worst_slack -min] [sta::worst_slack -max]]

write_db $flow_out/6_shift_hold.odb
puts "shift hold: saved $flow_out/6_shift_hold.odb"
