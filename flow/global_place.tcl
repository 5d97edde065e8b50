# Global placement

source flow/libraries.tcl
read_db $flow_out/2_scan_swap.odb
read_sdc constraints/demod_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Spread the cells
# A density of 0.6 leaves each region at most 60% full, so that the clock
# tree and repair still find room near their loads.
global_placement -timing_driven -density $place_density

write_db $flow_out/3_global_place.odb
puts "global placement: saved $flow_out/3_global_place.odb"
