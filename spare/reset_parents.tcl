# Spare ECO: reset leaf buffers of release 1.2 driven from parents near them

source flow/corners.tcl
set spare_out $::env(SPARE_OUT)
read_db $spare_out/spare_3_tie.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef -corner slow $::env(SPARE_BASE)/9_final.spef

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

# Worst recovery slack of the reset flops below a tree net, at the slow corner
proc subtree_slack {net} {
  set worst 1e9
  set frontier [list $net]
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          set slack [get_property [get_pins -of_objects [get_cells [string map {\\ \\\\} [$inst getName]]] -filter "name == RESET_B"] slack_max]
          if {$slack ne "" && $slack < $worst} {
            set worst $slack
          }
        } elseif {[$inst findITerm X] ne "NULL"} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set frontier $next
  }
  return $worst
}

# Add a parent of one level at a point, hung from a net one level up with
# room, so the tree keeps its depth
# Of those nets, the one whose flops keep the most recovery slack takes it,
# since the new load delays its whole subtree, and the nearest of equals.
# The new parent copies the template's buffer. Returns the net and a note.
proc new_parent {prefix level point template} {
  set block [ord::get_db_block]
  set up_level [expr {$level + 1}]
  set grandparent ""
  set best {}
  foreach net [level_nets $prefix $up_level] {
    if {[load_count $net] >= $::reset_tree_fanout} {
      continue
    }
    set rank [list [expr {-round([subtree_slack $net] * 100)}] [distance_um [centre [net_driver $net]] $point]]
    if {$grandparent eq "" || [lindex $rank 0] < [lindex $best 0] \
        || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
      set grandparent $net
      set best $rank
    }
  }
  if {$grandparent eq ""} {
    error "spare reset parents: no net of $prefix level $up_level has room"
  }
  set up_distance [lindex $best 1]
  set name eco_reset_parent_r13_[llength $::added]
  set buffer [odb::dbInst_create $block [$template getMaster] $name]
  set parent [odb::dbNet_create $block ${name}_net]
  join_net [$buffer findITerm A] $grandparent
  [$buffer findITerm X] connect $parent
  $buffer setDoNotTouch [$template isDoNotTouch]
  $parent setDoNotTouch [[[$template findITerm X] getNet] isDoNotTouch]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  lappend ::added [list $name [[$template getMaster] getName] reset_parent_buffer]
  lappend ::changed_nets [$grandparent getName]
  return [list $parent [format "on new parent %s, hung from %s %.1f um away" $name [$grandparent getName] $up_distance]]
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
    lassign [new_parent $prefix $level $point [net_driver [[[lindex $members 0] findITerm A] getNet]]] parent how
  }
  foreach leaf $members {
    lappend changed_nets [[[$leaf findITerm A] getNet] getName]
    move_input [$leaf findITerm A] $parent
  }
  lappend changed_nets [$parent getName]
  puts [format "spare reset parents: %s level %d, %d leaves from %s (up to %.1f um) %s" \
    $prefix $level [llength $members] [join $old_parents {, }] $old_distance $how]
}

# Give release 1.2's flops that hang far from their leaf a leaf of their own
# Their leaf buffers were full near them, so they joined leaves up to 150 um
# away, whose long wires delay every flop of those leaves. Flops farther
# than the tree's leaf radius from their leaf buffer are grouped as the tree
# stage groups them, at most 8 within the radius of the group's first flop,
# and each group gets a copy of its leaf buffer at its centre, on the
# nearest parent of the same level with room.
set leaf_radius $reset_tree_leaf_radius

# Tree and level of a leaf's parent, found by walking up to a tree buffer
proc parent_place {leaf} {
  set inst [net_driver [[$leaf findITerm A] getNet]]
  for {set steps 0} {$steps < 4} {incr steps} {
    set place [tree_level $inst]
    if {[llength $place]} {
      return [list [lindex $place 0] [expr {[lindex $place 1] - $steps}]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set inst [net_driver [$input getNet]]
  }
  error "spare reset parents: no tree above [$leaf getName]"
}

set far {}
set handle [open $::env(SPARE_ECO)/patch_cells.tsv]
foreach text_line [split [read $handle] "\n"] {
  set fields [split $text_line "\t"]
  if {[lindex $fields 0] ne "added" || [lindex $fields 3] ne "flop"} {
    continue
  }
  set flop [$block findInst [lindex $fields 1]]
  if {$flop eq "NULL"} {
    error "spare reset parents: no flop [lindex $fields 1]"
  }
  set leaf [net_driver [[$flop findITerm RESET_B] getNet]]
  if {$leaf eq "" || [[$leaf getMaster] isSequential] || [$leaf findITerm A] eq "NULL"} {
    continue
  }
  if {[distance_um [centre $flop] [centre $leaf]] > $leaf_radius} {
    dict lappend far [list {*}[parent_place $leaf] [[$leaf getMaster] getName]] $flop
  }
}
close $handle

set leaf_groups {}
dict for {key flops} $far {
  set left $flops
  while {[llength $left]} {
    set first [lindex $left 0]
    set group [list $first]
    set rest {}
    foreach flop [lrange $left 1 end] {
      if {[llength $group] < $reset_tree_fanout && [distance_um [centre $first] [centre $flop]] <= $leaf_radius} {
        lappend group $flop
      } else {
        lappend rest $flop
      }
    }
    set left $rest
    lappend leaf_groups [list {*}$key $group]
  }
}

foreach entry $leaf_groups {
  lassign $entry prefix level master_name group
  set sum_x 0
  set sum_y 0
  foreach flop $group {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set point [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]

  # Parents of that level, the new ones of this step among them
  set candidates [level_nets $prefix $level]
  foreach added_entry $added {
    set added_inst [$block findInst [lindex $added_entry 0]]
    if {[lindex $added_entry 2] eq "reset_parent_buffer" && [lindex [parent_place $added_inst] 0] eq $prefix} {
      lappend candidates [[$added_inst findITerm X] getNet]
    }
  }
  set template [net_driver [[[lindex $group 0] findITerm RESET_B] getNet]]
  lassign [nearest_with_room $candidates $point 1] parent parent_distance
  if {$parent eq "" || $parent_distance > $parent_reach} {
    set parent_template [net_driver [[$template findITerm A] getNet]]
    if {[llength [tree_level $parent_template]] == 0} {
      set parent_template [net_driver [[[lindex $leaves 0] findITerm A] getNet]]
    }
    lassign [new_parent $prefix $level $point $parent_template] parent note
    set parent_distance 0.0
  }
  set name eco_reset_leaf_r13_[llength $added]
  set buffer [odb::dbInst_create $block [$template getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  join_net [$buffer findITerm A] $parent
  [$buffer findITerm X] connect $net
  $buffer setDoNotTouch [$template isDoNotTouch]
  $net setDoNotTouch [[[$template findITerm X] getNet] isDoNotTouch]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  lappend added [list $name $master_name reset_leaf_buffer]
  lappend changed_nets [$parent getName] [$net getName]
  set longest 0.0
  foreach flop $group {
    set old [[$flop findITerm RESET_B] getNet]
    lappend changed_nets [$old getName]
    set longest [expr {max($longest, [distance_um [centre $flop] [centre [net_driver $old]]])}]
    move_input [$flop findITerm RESET_B] $net
  }
  puts [format "spare reset parents: %s leaf %s for %d flops up to %.1f um from their old leaf, on %s %.1f um away" \
    $prefix $name [llength $group] $longest [$parent getName] $parent_distance]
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
