# Release 2.2 placement of the new cells

source flow/libraries.tcl
set eco_out $::env(ECO_OUT)
read_db $eco_out/eco_1_patch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_place_density 0.65

# Read the added cells
set new_cells {}
set handle [open $eco_out/patch_cells.tsv]
foreach text_line [split [read $handle] "\n"] {
  set fields [split $text_line "\t"]
  if {[lindex $fields 0] eq "added"} {
    set inst [$block findInst [lindex $fields 1]]
    if {$inst eq "NULL"} {
      error "snr place: no added cell [lindex $fields 1]"
    }
    dict set new_cells [$inst getName] $inst
  }
}
close $handle

# Centre of a pin that stays where it is
proc fixed_point {iterm_or_bterm kind} {
  if {$kind eq "bterm"} {
    set box [$iterm_or_bterm getBBox]
  } else {
    set box [[$iterm_or_bterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Collect each new cell's anchors and new neighbours
# On a net that an old cell drives only that driver counts, so that a cell
# reading a wide net is not drawn to the centre of all its loads.
set anchors {}
set neighbours {}
dict for {name inst} $new_cells {
  dict set anchors $name {}
  dict set neighbours $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set old_driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![dict exists $new_cells [[$other getInst] getName]]} {
        set old_driver $other
      }
    }
    if {$old_driver ne "" && ![$iterm isOutputSignal]} {
      dict lappend anchors $name [fixed_point $old_driver iterm]
    } else {
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $new_cells $other_name]} {
          dict lappend neighbours $name $other_name
        } else {
          dict lappend anchors $name [fixed_point $other iterm]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      dict lappend anchors $name [fixed_point $bterm bterm]
    }
  }
}

# Spread the new cells by averaging over their connections
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
set position {}
dict for {name points} $anchors {
  if {[llength $points]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set position $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  } else {
    dict set position $name $middle
  }
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  dict for {name points} $anchors {
    set all [concat $points [lmap other [dict get $neighbours $name] { dict get $position $other }]]
    if {[llength $all] == 0} {
      dict set next $name [dict get $position $name]
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $all {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$sum_x / [llength $all]}] [expr {$sum_y / [llength $all]}]]
  }
  set position $next
}

# Lock every cell of the start, then legalize the new ones
set start_status {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
dict for {name inst} $new_cells {
  lassign [dict get $position $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Spread the new cells by the global placer around the locked start
# Release 2.1 has little room near pilot_phase, and the legalizer alone
# packed the 4,200 new cells into one block, moved them 178 um on average
# and left 21,668 tracks of overflow at global route. The placer moves only
# the new cells, from the guesses above. Its density of 0.65 is a little
# above the release flow's 0.60, because the locked start already fills the
# regions around the new logic.
set_thread_count $::env(ECO_THREADS)
global_placement -skip_initial_place -density $eco_place_density
set global_places {}
dict for {name inst} $new_cells {
  dict set global_places $name [$inst getLocation]
}
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Report the distances from the guesses and from the placer
set moved 0.0
set worst 0.0
dict for {name inst} $new_cells {
  lassign [dict get $position $name] x y
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
  set moved [expr {$moved + $distance}]
  set worst [expr {max($worst, $distance)}]
}
puts [format "snr place: %d new cells placed, %.1f um mean and %.1f um worst from their anchors' average" \
  [dict size $new_cells] [expr {$moved / max(1, [dict size $new_cells])}] $worst]
set legal_moved 0.0
set legal_worst 0.0
dict for {name inst} $new_cells {
  lassign [dict get $global_places $name] x y
  lassign [$inst getLocation] legal_x legal_y
  set distance [expr {double(abs($legal_x - $x) + abs($legal_y - $y)) / $dbu}]
  set legal_moved [expr {$legal_moved + $distance}]
  set legal_worst [expr {max($legal_worst, $distance)}]
}
puts [format "snr place: the legalizer moved them %.1f um mean and %.1f um worst from the global placer's places" \
  [expr {$legal_moved / max(1, [dict size $new_cells])}] $legal_worst]

source flow/supplies.tcl
write_db $eco_out/eco_2_place.odb
write_def $eco_out/eco_2_place.def
puts "snr place: saved $eco_out/eco_2_place.odb"
