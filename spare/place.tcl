# Spare ECO: clusters placed with every start cell locked

source flow/libraries.tcl
set spare_out $::env(SPARE_OUT)
read_db $spare_out/spare_1_unfill.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clusters {}
set handle [open $spare_out/plan_clusters.tsv]
foreach text_line [split [read $handle] "\n"] {
  if {$text_line eq "" || [string match "#*" $text_line]} {
    continue
  }
  lassign [split $text_line "\t"] cluster_name kind x y cells
  lappend clusters [dict create name $cluster_name kind $kind x $x y $y cells [split $cells]]
}
close $handle
if {[llength $clusters] == 0} {
  error "spare place: the plan has no cluster"
}

# Find the region that each cluster centre falls in
# A cluster inside a region joins the region's group, so that the legalizer
# keeps it there.
proc region_group {x y} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        foreach group [$block getGroups] {
          if {[$group getRegion] eq $region} {
            return $group
          }
        }
      }
    }
  }
  return ""
}

# Find the free stretches of every row
# Rows stop at the macro halos, so a stretch is a run of sites that no
# placed cell covers. Each cell is one row tall.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
set occupied {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set free {}
foreach row $rows {
  lassign $row row_x0 row_y row_x1 site orient
  set start $row_x0
  set stretches {}
  if {[dict exists $occupied $row_y]} {
    foreach span [lsort -integer -index 0 [dict get $occupied $row_y]] {
      lassign $span x0 x1
      if {$x1 <= $row_x0 || $x0 >= $row_x1} {
        continue
      }
      if {$x0 > $start} {
        lappend stretches [list $start $x0]
      }
      set start [expr {max($start, $x1)}]
    }
  }
  if {$row_x1 > $start} {
    lappend stretches [list $start $row_x1]
  }
  lappend free [list $row_x0 $row_y $site $orient $stretches]
}

# Pick the free stretch nearest a centre that holds a width
# Returns the row's index, the left edge on the site grid and the orientation.
proc nearest_stretch {x y width} {
  set best {}
  set best_cost 1e18
  set half_row [expr {$::row_height / 2}]
  set order {}
  set index 0
  foreach row $::free {
    lappend order [list $index [expr {abs([lindex $row 1] + $half_row - $y)}]]
    incr index
  }
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry index row_distance
    if {$row_distance >= $best_cost} {
      break
    }
    lassign [lindex $::free $index] row_x0 row_y site orient stretches
    foreach stretch $stretches {
      lassign $stretch x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set left [expr {$row_x0 + int(ceil(double($left - $row_x0) / $site)) * $site}]
      if {$left + $width > $x1} {
        continue
      }
      set cost [expr {abs($left + $width / 2 - $x) + $row_distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $left $orient]
      }
    }
  }
  return $best
}

# Take a stretch out of a row's free list
proc take_stretch {index left width} {
  set row [lindex $::free $index]
  set stretches {}
  foreach stretch [lindex $row 4] {
    lassign $stretch x0 x1
    if {$left >= $x0 && $left + $width <= $x1} {
      if {$left > $x0} {
        lappend stretches [list $x0 $left]
      }
      if {$left + $width < $x1} {
        lappend stretches [list [expr {$left + $width}] $x1]
      }
    } else {
      lappend stretches $stretch
    }
  }
  lset ::free $index 4 $stretches
}

# Lock the start cells
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Place each cluster around its centre
# Each cell, the widest first, takes the free stretch nearest the centre, so
# the cluster spreads over the rows above and below it. The ties are placed
# beside it in the next step.
set spares {}
foreach cluster $clusters {
  set cluster_name [dict get $cluster name]
  set x [expr {round([dict get $cluster x] * $dbu)}]
  set y [expr {round([dict get $cluster y] * $dbu)}]
  set cells {}
  foreach master_name [dict get $cluster cells] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare place: no master $master_name"
    }
    lappend cells [list $master_name [$master getWidth]]
  }
  foreach entry [lsort -integer -decreasing -index 1 $cells] {
    lassign $entry master_name width
    set stretch [nearest_stretch $x $y $width]
    if {[llength $stretch] == 0} {
      error "spare place: no free stretch of [expr {double($width) / $dbu}] um for $cluster_name"
    }
    lassign $stretch index left orient
    take_stretch $index $left $width
    set row_y [lindex $free $index 1]
    set name ${cluster_name}_[llength $spares]
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    set group [region_group [expr {$left + $width / 2}] [expr {$row_y + $row_height / 2}]]
    if {$group ne ""} {
      $group addInst $inst
    }
    lappend spares [list $name $master_name $cluster_name]
  }
}
# Legalize the spares alone
# They stand on free sites already, so this only checks them.
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Report how far the legalizer moved each cluster
set worst_move 0.0
set worst_spread 0.0
set handle [open $spare_out/spare_cells.tsv w]
puts $handle "# Spare cells of the spare ECO, written by spare/place.tcl"
foreach cluster $clusters {
  set cluster_name [dict get $cluster name]
  set members [lsearch -all -inline -index 2 $spares $cluster_name]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set box [[$block findInst [lindex $member 0]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set move [expr {abs($centre_x - [dict get $cluster x]) + abs($centre_y - [dict get $cluster y])}]
  set worst_move [expr {max($worst_move, $move)}]
  foreach member $members {
    set box [[$block findInst [lindex $member 0]] getBBox]
    set spread [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $centre_y)}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    puts $handle [join [list spare {*}$member [format %.2f $centre_x] [format %.2f $centre_y]] \t]
  }
}
close $handle
puts [format "spare place: cluster centres %.1f um at most from the plan, cells %.1f um at most from their centre" \
  $worst_move $worst_spread]

source flow/supplies.tcl
write_db $spare_out/spare_2_place.odb
write_def $spare_out/spare_2_place.def
puts "spare place: saved $spare_out/spare_2_place.odb"
