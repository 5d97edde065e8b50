# ECO scan chains, clock leaves and reset leaves of the new flops

source flow/libraries.tcl
set eco_out $::env(ECO_OUT)
source $::env(ECO_CONES)
read_db $eco_out/eco_2_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A leaf further than this from a new flop is out of reach, so the flop gets
# a leaf buffer of its own, which later flops share. For clocks it is about
# twice the reset tree's leaf radius. A reset leaf may lie further, because
# the release has slack to spare, but every leaf near the new core flops is
# full, and one long wire to a new leaf buffer costs less than a long leaf.
set leaf_reach 120.0
set reset_reach 150.0
set leaf_fanout 8
set added {}
set changed_nets {}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst other} {
  lassign [centre $inst] x y
  lassign [centre $other] other_x other_y
  return [expr {double(abs($x - $other_x) + abs($y - $other_y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Connect a pin to a net that repair is kept from
# The reset tree's nets are dont_touch, which also refuses a new pin, so the
# flag is lifted for the connection and set again.
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Pick the nearest leaf net with room for one more load
# Distance counts from the leaf's driver. Returns the net and its distance,
# or an empty list when every leaf is full.
proc nearest_leaf {flop nets} {
  set best ""
  set best_distance 1e9
  foreach net $nets {
    if {[load_count $net] >= $::leaf_fanout} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set length [distance $flop $driver]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [list $best $best_distance]
}

# Add a leaf buffer beside a flop, on the parent of the nearest full leaf
# The new buffer copies that leaf's driver, so it sits at the same depth.
proc leaf_buffer {flop nets kind} {
  set best ""
  set best_distance 1e9
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL" || [load_count $parent] >= $::leaf_fanout} {
      continue
    }
    set length [distance $flop $driver]
    if {$length < $best_distance} {
      set best $driver
      set best_distance $length
    }
  }
  if {$best eq ""} {
    error "eco scan clock reset: no $kind leaf of [$flop getName] has a parent with room"
  }
  set block [ord::get_db_block]
  set name eco_${kind}_leaf_[llength $::added]
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  join_net [$buffer findITerm A] [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  if {[$best isDoNotTouch]} {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
  if {[[[$best findITerm X] getNet] getSigType] eq "CLOCK"} {
    $net setSigType CLOCK
  }
  lassign [centre $flop] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::added [list $name [[$best getMaster] getName] ${kind}_leaf_buffer]
  lappend ::changed_nets [[$best findITerm A] getNet] $net
  puts [format "eco scan clock reset: %s leaf buffer %s for %s on the parent of %s, %.1f um away" \
    $kind $name [$flop getName] [$best getName] $best_distance]
  return $net
}

# Nets on one pin of a list of flops
proc pin_nets {names pin} {
  set nets {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "eco scan clock reset: no peer flop $name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Trace a clock net back to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "eco scan clock reset: clock net [$net getName] has no driver"
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
      default { set input A }
    }
    set net [[$driver findITerm $input] getNet]
  }
  error "eco scan clock reset: clock trace too deep"
}

# Follow a scan path from a net to the next scan data pin or chain end gate
# Repair may have put buffers or inverter pairs on the way, which pass the
# path on. Only a pin reached through an even number of inverters counts.
proc scan_successor {net} {
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry current inverted
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        if {!$inverted && ($pin eq "SCD" || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A"))} {
          return $iterm
        }
        if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
          lappend next [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master_name]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Walk every chain from its scan input
proc chain_lengths {} {
  set block [ord::get_db_block]
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while {1} {
      set iterm [scan_successor $net]
      if {$iterm eq ""} {
        error "eco scan clock reset: chain $chain breaks after $count flops at [$net getName]"
      }
      if {[[$iterm getMTerm] getName] ne "SCD"} {
        break
      }
      incr count
      set net [[[$iterm getInst] findITerm Q] getNet]
    }
    lappend lengths $count
  }
  return $lengths
}

set lengths_before [chain_lengths]
puts "eco scan clock reset: chain lengths before $lengths_before"

# Sort the old scan flops by clock domain
set domain_flops {}
set port_of_net {}
set scan_enable_nets {}
set new_names [lmap flop [dict get $cones flops] { [$block findInst [dict get $flop name]] getName }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells || [$inst getName] in $new_names} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $port_of_net [$clock_net getName]]} {
    dict set port_of_net [$clock_net getName] [clock_port $clock_net]
  }
  dict lappend domain_flops [dict get $port_of_net [$clock_net getName]] $inst
  set scan_enable [[$inst findITerm SCE] getNet]
  if {$scan_enable ni $scan_enable_nets} {
    lappend scan_enable_nets $scan_enable
  }
}

set extra_nets {}
foreach flop [dict get $cones flops] {
  set name [dict get $flop name]
  set inst [$block findInst $name]

  # Join the clock leaf
  # A leaf buffer added for an earlier flop serves the later ones too.
  set peers [dict get [dict get $flop CLK] peers]
  set clock_nets [pin_nets $peers CLK]
  if {[dict exists $extra_nets $peers]} {
    lappend clock_nets {*}[dict get $extra_nets $peers]
  }
  set leaf [nearest_leaf $inst $clock_nets]
  if {[llength $leaf] == 0 || [lindex $leaf 1] > $leaf_reach} {
    set clock_net [leaf_buffer $inst $clock_nets clock]
    dict lappend extra_nets $peers $clock_net
    set clock_distance 0.0
  } else {
    lassign $leaf clock_net clock_distance
  }
  join_net [$inst findITerm CLK] $clock_net
  lappend changed_nets $clock_net

  # Join the reset leaf, or tie the reset off
  set reset [dict get $flop RESET_B]
  if {[dict exists $reset constant]} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] eco_tie_reset_[llength $added]]
    set reset_net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm L_HI] connect $reset_net
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    lappend added [list [$tie getName] sg13g2_tiehi tie]
    set reset_distance 0.0
  } else {
    set peers [dict get $reset peers]
    set reset_nets [pin_nets $peers RESET_B]
    if {[dict exists $extra_nets $peers]} {
      lappend reset_nets {*}[dict get $extra_nets $peers]
    }
    set leaf [nearest_leaf $inst $reset_nets]
    if {[llength $leaf] == 0 || [lindex $leaf 1] > $reset_reach} {
      set reset_net [leaf_buffer $inst $reset_nets reset]
      dict lappend extra_nets $peers $reset_net
      set reset_distance 0.0
    } else {
      lassign $leaf reset_net reset_distance
    }
  }
  join_net [$inst findITerm RESET_B] $reset_net
  lappend changed_nets $reset_net

  if {[string match *sync_stage1* $name]} {
    puts [format "eco scan clock reset: %s off the chains, clock %s (%.1f um), reset %s (%.1f um)" \
      $name [$clock_net getName] $clock_distance [$reset_net getName] $reset_distance]
    continue
  }

  # Take scan enable from its tree
  set leaf [nearest_leaf $inst $scan_enable_nets]
  if {[llength $leaf] == 0} {
    error "eco scan clock reset: no scan_en net has room for $name"
  }
  lassign $leaf enable_net enable_distance
  join_net [$inst findITerm SCE] $enable_net
  lappend changed_nets $enable_net

  # Insert after the nearest chain flop of the domain
  set port [clock_port $clock_net]
  set nearest ""
  set nearest_distance 1e9
  foreach other [dict get $domain_flops $port] {
    set length [distance $inst $other]
    if {$length < $nearest_distance} {
      set nearest $other
      set nearest_distance $length
    }
  }
  set successor [scan_successor [[$nearest findITerm Q] getNet]]
  if {$successor eq ""} {
    error "eco scan clock reset: no scan successor after [$nearest getName]"
  }
  set scan_net [$successor getNet]
  set kept [$scan_net isDoNotTouch]
  $scan_net setDoNotTouch 0
  $successor disconnect
  $scan_net setDoNotTouch $kept
  join_net [$inst findITerm SCD] $scan_net
  join_net $successor [[$inst findITerm Q] getNet]
  lappend changed_nets $scan_net [[$inst findITerm Q] getNet]
  puts [format "eco scan clock reset: %s after %s (%.1f um) in %s, clock %s (%.1f um), reset %s (%.1f um), scan_en %s (%.1f um)" \
    $name [$nearest getName] $nearest_distance $port [$clock_net getName] $clock_distance \
    [$reset_net getName] $reset_distance [$enable_net getName] $enable_distance]
}

# Place what was added, with every other cell locked
if {[llength $added]} {
  set start_status {}
  set added_names [lmap entry $added { lindex $entry 0 }]
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $added_names} {
      dict set start_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
  }
}
check_placement -verbose

# Report the chains
set lengths [chain_lengths]
puts "eco scan clock reset: chain lengths after $lengths"
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "eco scan clock reset: longest chain %d flops, %.1f us a load at 40 ns" $longest [expr {$longest * 0.040}]]

source flow/supplies.tcl

# Write the lists
set list_file [open $eco_out/scan_clock_reset_cells.tsv w]
puts $list_file "# Cells added to the clock, reset and scan nets, written by eco/scan_clock_reset.tcl"
foreach entry $added {
  puts $list_file "added\t[join $entry \t]"
}
close $list_file
set net_file [open $eco_out/scan_clock_reset_nets.txt w]
puts $net_file [join [lsort -unique [lmap net $changed_nets { $net getName }]] \n]
close $net_file
set chain_file [open $eco_out/chains.tsv w]
puts $chain_file "# Chain lengths before and after the ECO, written by eco/scan_clock_reset.tcl"
for {set chain 0} {$chain < 8} {incr chain} {
  puts $chain_file "$chain\t[lindex $lengths_before $chain]\t[lindex $lengths $chain]"
}
close $chain_file

write_db $eco_out/eco_3_scan_clock_reset.odb
write_def $eco_out/eco_3_scan_clock_reset.def
write_verilog $eco_out/eco_3_scan_clock_reset.v
puts "eco scan clock reset: saved $eco_out/eco_3_scan_clock_reset.odb"
