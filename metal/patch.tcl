# Metal-only change: spare connections and global routes

source flow/corners.tcl
set metal_out $::env(METAL_OUT)
set_thread_count $::env(METAL_THREADS)
read_db $::env(METAL_BASE)/9_final.odb
set ::clock_tree_built 1
read_sdc constraints/demod_func.sdc
source flow/wire_rc.tcl

set block [ord::get_db_block]

# Record every instance as placed, to compare after the change
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "metal patch: [dict size $start_cells] instances before the change"

# Read the plan
set connections {}
set handle [open $metal_out/plan.tsv]
foreach line [split [read $handle] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "connect"} {
    lappend connections [lrange $fields 1 3]
  }
}
close $handle
if {[llength $connections] == 0} {
  error "metal patch: no connection in $metal_out/plan.tsv"
}

# Start the incremental global route before any pin moves
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Cut each pin from its old net and join it to its new one
# Spares, ties and their nets are dont_touch, which also refuses a pin, so
# the flag is lifted for the change and set again. The used spares keep it,
# so that nothing resizes them later.
set touched {}
foreach connection $connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal patch: no pin $inst_name/$pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match metal_* $net_name]} {
      error "metal patch: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    puts "metal patch: new net $net_name"
  }
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      $inst setDoNotTouch $inst_kept
      continue
    }
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    dict set touched [$old getName] $old
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  $inst setDoNotTouch $inst_kept
  dict set touched [$net getName] $net
}

# Clock and reset nets keep their signal type
foreach net [dict values $touched] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      $net setSigType CLOCK
    }
  }
}
puts "metal patch: [llength $connections] pins joined, [dict size $touched] nets touched"

# Route only the touched nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "metal patch: setup %.3f ns, hold %.3f ns at global route" [sta::worst_slack -max] [sta::worst_slack -min]]

# Stop if any instance was added, removed, moved or resized
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    puts "metal patch: added $name"
    incr changes
  } elseif {[dict get $start_cells $name] ne $now} {
    puts "metal patch: changed $name: [dict get $start_cells $name] -> $now"
    incr changes
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  puts "metal patch: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] instances removed"
  incr changes
}
if {$changes} {
  error "metal patch: $changes instances added, removed, moved or resized"
}

set handle [open $metal_out/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
write_db $metal_out/metal_1_patch.odb
write_verilog $metal_out/metal_1_patch.v
write_def $metal_out/metal_1_patch.def
puts "metal patch: saved $metal_out/metal_1_patch.odb"
