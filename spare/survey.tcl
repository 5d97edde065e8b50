# Spare cell survey of the routed block

source flow/corners.tcl
set spare_out $::env(SPARE_OUT)
set_thread_count $::env(SPARE_THREADS)
read_db $::env(SPARE_BASE)/9_final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef -corner slow $::env(SPARE_BASE)/9_final.spef
read_spef -corner fast $::env(SPARE_BASE)/9_final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $spare_out/survey

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Write every standard cell with its unit and place
# A register keeps its unit's instance name. Other cells lost it in the flat
# netlist and are written with an empty unit.
set handle [open $spare_out/survey/cells.tsv w]
puts $handle "name\tmaster\tunit\tregister\tx\ty\twidth\theight\tgroup"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set unit ""
  if {[regexp {^(u_[A-Za-z0-9_]+)\\?\.} $name -> prefix]} {
    set unit $prefix
  }
  set register [expr {[$master isSequential] ? 1 : 0}]
  set box [$inst getBBox]
  set group [$inst getGroup]
  set group_name [expr {$group eq "NULL" ? "" : [$group getName]}]
  puts $handle [join [list $name [$master getName] $unit $register \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [microns [$box getDX]] [microns [$box getDY]] $group_name] \t]
}
close $handle

# Write each register's setup slack at the slow corner
# The slack of a register is the worst over its data pins, as a changed path
# into it would see.
set handle [open $spare_out/survey/endpoints.tsv w]
puts $handle "name\tunit\tslack_ns"
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(u_[A-Za-z0-9_]+)\\?\.} $name -> unit]} {
    set unit ""
  }
  set worst ""
  foreach pin_name {D SCD} {
    if {[$inst findITerm $pin_name] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[string map {\\ \\\\} $name]/$pin_name"]
    if {[llength $pin] == 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    puts $handle [join [list $name $unit [format %.4f $worst]] \t]
    incr registers
  }
}
close $handle
puts "spare survey: setup slack of $registers registers at the slow corner"

# Write the rows and the placement blockages
set handle [open $spare_out/survey/rows.tsv w]
puts $handle "row\tx0\ty0\tx1\ty1\tsite_width"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $handle [join [list [$row getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] [microns [[$row getSite] getWidth]]] \t]
}
close $handle
set handle [open $spare_out/survey/blockages.tsv w]
puts $handle "kind\tname\tx0\ty0\tx1\ty1"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle [join [list blockage "" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]] \t]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle [join [list macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]] \t]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $handle [join [list region [$region getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]] \t]
  }
}
set core [$block getCoreArea]
puts $handle [join [list core "" [microns [$core xMin]] [microns [$core yMin]] \
  [microns [$core xMax]] [microns [$core yMax]]] \t]
close $handle
puts "spare survey: wrote $spare_out/survey"
