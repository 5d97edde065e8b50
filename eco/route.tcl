# ECO routing and repair of the new cells

source flow/corners.tcl
set eco_out $::env(ECO_OUT)
set_thread_count $::env(ECO_THREADS)
read_db $eco_out/eco_3_scan_clock_reset.odb
set ::clock_tree_built 1
read_sdc constraints/demod_func.sdc
source flow/wire_rc.tcl

set block [ord::get_db_block]

# Read the new cells and the nets whose pins changed
set new_cells {}
foreach list_name {patch_cells.tsv scan_clock_reset_cells.tsv} {
  set handle [open $eco_out/$list_name]
  foreach text_line [split [read $handle] "\n"] {
    set fields [split $text_line "\t"]
    if {[lindex $fields 0] eq "added"} {
      dict set new_cells [lindex $fields 1] 1
    }
  }
  close $handle
}
set touched {}
foreach list_name {patch_nets.txt scan_clock_reset_nets.txt} {
  set handle [open $eco_out/$list_name]
  foreach net_name [split [read $handle] "\n"] {
    if {$net_name eq "" || [string match "#*" $net_name]} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  close $handle
}
dict for {name value} $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco route: [dict size $new_cells] new cells, [dict size $touched] nets to route again"

# Route the touched nets again on the old routes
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
puts [format "eco route: global routes before repair, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Keep every start cell and every untouched net from repair
# Repair may then size and buffer only the new cells and the nets they touch,
# and the clock and reset trees stay as they are. The flags are lifted again
# before the database is saved, so that they stay as the release had them.
set start_cells {}
set kept_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_cells $name]} {
    dict set start_cells $name 1
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_cells $inst
    }
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

# Lock the start cells for the rest of the step
# Repair moves cells along late paths, and only the new ones may move.
set start_status {}
set start_places {}
dict for {name value} $start_cells {
  set inst [$block findInst $name]
  dict set start_status $name [$inst getPlacementStatus]
  dict set start_places $name [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  $inst setPlacementStatus LOCKED
}

# Repair the new logic on the routed estimate
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
estimate_parasitics -global_routing
puts [format "eco route: after repair, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Legalize the repair cells
detailed_placement
check_placement -verbose

# Route the nets of the repair cells
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![dict exists $new_cells $name]} {
    dict set repair_cells $name [[$inst getMaster] getName]
  }
  if {![dict exists $start_cells $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
}
global_route -end_incremental
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Protect the new gates from long wires
set diodes [repair_antennas $antenna_cell -ratio_margin $antenna_margin]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![dict exists $new_cells $name] && ![dict exists $repair_cells $name]} {
    dict set repair_cells $name [[$inst getMaster] getName]
  }
}
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
source flow/supplies.tcl

# Stop if a start cell moved or changed size
set changed_cells {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changed_cells "$name removed"
  } elseif {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
    lappend changed_cells "$name from $place"
  }
}
if {[llength $changed_cells]} {
  error "eco route: [llength $changed_cells] start cells changed, such as [lindex $changed_cells 0]"
}
estimate_parasitics -global_routing
puts [format "eco route: global routes, setup %.3f ns, hold %.3f ns, %d repair cells" \
  [sta::worst_slack -max] [sta::worst_slack -min] [dict size $repair_cells]]

# Fill the rows and route in detail
filler_placement $fill_cells
check_placement -verbose
source flow/supplies.tcl
file mkdir $eco_out/reports
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $eco_out/reports/route_drc.rpt
check_antennas
set report [open $eco_out/reports/route_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "eco route: no marker could be read from the report, which is not empty"
}
puts "eco route: $markers markers left"

# Write the lists of repair cells and routed nets
set list_file [open $eco_out/route_cells.tsv w]
puts $list_file "# Cells added by the repair of the ECO, written by eco/route.tcl"
dict for {name master} $repair_cells {
  if {[$block findInst $name] ne "NULL"} {
    set kind [expr {$master eq $antenna_cell ? "antenna" : "repair"}]
    puts $list_file "added\t$name\t$master\t$kind"
  }
}
dict for {name value} $new_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts $list_file "dropped\t$name"
  }
}
close $list_file
set net_file [open $eco_out/route_nets.txt w]
puts $net_file "# Nets routed again by the ECO, written by eco/route.tcl"
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $net_file $name
  }
}
close $net_file

write_db $eco_out/eco_4_route.odb
puts "eco route: saved $eco_out/eco_4_route.odb"
