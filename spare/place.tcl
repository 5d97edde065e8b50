# Spare ECO: clusters placed with every start cell locked

source flow/libraries.tcl
set spare_out $::env(SPARE_OUT)
read_db $spare_out/spare_1_unfill.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placements {}
set handle [open $spare_out/plan_cells.tsv]
foreach text_line [split [read $handle] "\n"] {
  if {$text_line eq "" || [string match "#*" $text_line]} {
    continue
  }
  lappend placements [split $text_line "\t"]
}
close $handle
if {[llength $placements] == 0} {
  error "spare place: the plan places no spare"
}

# Find the region that a cell falls in
# A spare inside a region joins the region's group, so that the legalizer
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

# Row of a placement, for its orientation
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  error "spare place: no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Lock the start cells
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Put each spare on the free sites that the plan found in the rows
set spares {}
set clusters {}
set planned_at {}
foreach placement $placements {
  lassign $placement cluster_name master_name left bottom
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare place: no master $master_name"
  }
  set x [expr {round($left * $dbu)}]
  set y [expr {round($bottom * $dbu)}]
  set name ${cluster_name}_[llength $spares]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [[row_at $x $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set group [region_group [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  if {$group ne ""} {
    $group addInst $inst
  }
  lappend spares [list $name $master_name $cluster_name]
  dict set planned_at $name [list $x $y]
  if {$cluster_name ni $clusters} {
    lappend clusters $cluster_name
  }
}
puts "spare place: [llength $spares] spare cells in [llength $clusters] clusters"

# Legalize the spares alone
# They stand on free sites already, so this only checks them.
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Stop if the legalizer moved a spare off the plan's sites
set moved {}
dict for {name place} $planned_at {
  if {[[$block findInst $name] getLocation] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  foreach name $moved { puts "moved $name from [dict get $planned_at $name] to [[$block findInst $name] getLocation] [[[$block findInst $name] getMaster] getName]" }
  error "spare place: the legalizer moved [llength $moved] spares, such as [lindex $moved 0]"
}

# Write the spares with their cluster centres
set worst_spread 0.0
set handle [open $spare_out/spare_cells.tsv w]
puts $handle "# Spare cells of the spare ECO, written by spare/place.tcl"
foreach cluster_name $clusters {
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
  foreach member $members {
    set box [[$block findInst [lindex $member 0]] getBBox]
    set spread [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $centre_y)}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    puts $handle [join [list spare {*}$member [format %.2f $centre_x] [format %.2f $centre_y]] \t]
  }
}
close $handle
puts [format "spare place: every spare on its planned site, cells %.1f um at most from their cluster's centre" \
  $worst_spread]

source flow/supplies.tcl
write_db $spare_out/spare_2_place.odb
write_def $spare_out/spare_2_place.def
puts "spare place: saved $spare_out/spare_2_place.odb"
