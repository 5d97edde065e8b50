# Spare ECO: new nets routed on the old global routes

source flow/corners.tcl
set spare_out $::env(SPARE_OUT)
set_thread_count $::env(SPARE_THREADS)
read_db $spare_out/spare_4_reset.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/wire_rc.tcl

set block [ord::get_db_block]

# Read the nets that the ECO made or changed
set touched {}
foreach list_name {tie_nets.txt reset_nets.txt} {
  set handle [open $spare_out/$list_name]
  foreach net_name [split [read $handle] "\n"] {
    if {$net_name eq "" || [string match "#*" $net_name]} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "spare global route: no net $net_name"
    }
    dict set touched $net_name $net
  }
  close $handle
}
puts "spare global route: [dict size $touched] nets to route"

# Route them incrementally, with no repair
# Every other net keeps its global route, so only these and the neighbours
# that the router moves change.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "spare global route: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Protect the new gates from long wires
# Diodes are legalized with every other cell locked.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set diodes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend diodes [$inst getName]
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
puts "spare global route: [llength $diodes] antenna diodes"
set handle [open $spare_out/route_cells.tsv w]
puts $handle "# Antenna diodes of the spare ECO, written by spare/global_route.tcl"
foreach name $diodes {
  puts $handle "added\t$name\t$antenna_cell\tantenna"
}
close $handle

source flow/supplies.tcl
write_db $spare_out/spare_5_global_route.odb
puts "spare global route: saved $spare_out/spare_5_global_route.odb"
