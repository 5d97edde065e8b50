# Spare ECO: reset leaf buffers of release 1.2 driven from parents near them

source flow/libraries.tcl
set spare_out $::env(SPARE_OUT)
read_db $spare_out/spare_3_tie.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A parent net farther than this from its new leaves is passed over
set parent_reach 150.0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {first second} {
  return [expr {double(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) \
    / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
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

# Connect a pin to a reset tree net, whose dont_touch flag refuses new pins
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Move a leaf buffer's input, with the flags of the buffer and both nets
# lifted for the change and set again
proc move_input {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept_inst [$inst isDoNotTouch]
  set kept_old [$old isDoNotTouch]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch $kept_old
  join_net $iterm $net
  $inst setDoNotTouch $kept_inst
}

# Read release 1.2's reset leaf buffers
set leaves {}
set handle [open $::env(SPARE_ECO)/scan_clock_reset_cells.tsv]
foreach text_line [split [read $handle] "\n"] {
  set fields [split $text_line "\t"]
  if {[lindex $fields 0] eq "added" && [lindex $fields 3] eq "reset_leaf_buffer"} {
    set inst [$block findInst [lindex $fields 1]]
    if {$inst eq "NULL"} {
      error "spare reset parents: no leaf buffer [lindex $fields 1]"
    }
    lappend leaves $inst
  }
}
close $handle
if {[llength $leaves] == 0} {
  error "spare reset parents: release 1.2 lists no reset leaf buffer"
}

# Group the leaves by the tree level of their parent
# A parent is a tree buffer named PREFIX_tree_LEVEL_INDEX, or a leaf buffer
# of release 1.2 that shares a parent.
proc tree_level {inst} {
  if {[regexp {^(.+)_tree_(\d+)_\d+$} [$inst getName] -> prefix level]} {
    return [list $prefix $level]
  }
  return {}
}
set groups {}
foreach leaf $leaves {
  set parent [net_driver [[$leaf findITerm A] getNet]]
  set place [tree_level $parent]
  if {[llength $place] == 0} {
    error "spare reset parents: parent [$parent getName] of [$leaf getName] is no tree buffer"
  }
  dict lappend groups $place $leaf
}

# Nets of one tree level with room for more loads
proc level_nets {prefix level} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^[string map {. \\.} $prefix]_tree_${level}_\\d+\$" [$inst getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $nets
}

proc nearest_with_room {nets point room} {
  set best ""
  set best_distance 1e9
  foreach net $nets {
    if {[load_count $net] + $room > $::reset_tree_fanout} {
      continue
    }
    set length [distance_um [centre [net_driver $net]] $point]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  return [list $best $best_distance]
}

set added {}
set changed_nets {}
dict for {place members} $groups {
  lassign $place prefix level
  set sum_x 0
  set sum_y 0
  foreach leaf $members {
    lassign [centre $leaf] x y
    incr sum_x $x
    incr sum_y $y
  }
  set point [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set old_parents [lsort -unique [lmap leaf $members { [[$leaf findITerm A] getNet] getName }]]
  set old_distance [tcl::mathfunc::max {*}[lmap leaf $members {
    distance_um [centre $leaf] [centre [net_driver [[$leaf findITerm A] getNet]]] }]]

  # Take a parent of the same level near the leaves, or add one
  # The new parent copies the old one's buffer and hangs from the nearest
  # net one level up with room, so the tree keeps its depth.
  set candidates {}
  foreach net [level_nets $prefix $level] {
    if {[$net getName] ni $old_parents} {
      lappend candidates $net
    }
  }
  lassign [nearest_with_room $candidates $point [llength $members]] parent parent_distance
  if {$parent ne "" && $parent_distance <= $parent_reach} {
    set how "on [$parent getName], [format %.1f $parent_distance] um away"
  } else {
    set up_level [expr {$level + 1}]
    lassign [nearest_with_room [level_nets $prefix $up_level] $point 1] grandparent up_distance
    if {$grandparent eq ""} {
      error "spare reset parents: no net of $prefix level $up_level has room"
    }
    set template [net_driver [[[lindex $members 0] findITerm A] getNet]]
    set name eco_reset_parent_[llength $added]
    set buffer [odb::dbInst_create $block [$template getMaster] $name]
    set parent [odb::dbNet_create $block ${name}_net]
    join_net [$buffer findITerm A] $grandparent
    [$buffer findITerm X] connect $parent
    $buffer setDoNotTouch [$template isDoNotTouch]
    $parent setDoNotTouch [[[$template findITerm X] getNet] isDoNotTouch]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend added [list $name [[$template getMaster] getName] reset_parent_buffer]
    lappend changed_nets [$grandparent getName]
    set how [format "on new parent %s, hung from %s %.1f um away" $name [$grandparent getName] $up_distance]
  }
  foreach leaf $members {
    lappend changed_nets [[[$leaf findITerm A] getNet] getName]
    move_input [$leaf findITerm A] $parent
  }
  lappend changed_nets [$parent getName]
  puts [format "spare reset parents: %s level %d, %d leaves from %s (up to %.1f um) %s" \
    $prefix $level [llength $members] [join $old_parents {, }] $old_distance $how]
}

# Legalize the new parents alone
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

# Write the lists
set handle [open $spare_out/reset_cells.tsv w]
puts $handle "# Reset tree buffers added by the spare ECO, written by spare/reset_parents.tcl"
foreach entry $added {
  puts $handle [join [concat added $entry] \t]
}
close $handle
set handle [open $spare_out/reset_nets.txt w]
puts $handle "# Reset tree nets changed by the spare ECO, written by spare/reset_parents.tcl"
puts $handle [join [lsort -unique $changed_nets] \n]
close $handle

source flow/supplies.tcl
write_db $spare_out/spare_4_reset.odb
write_def $spare_out/spare_4_reset.def
puts "spare reset parents: saved $spare_out/spare_4_reset.odb"
