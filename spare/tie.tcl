# Spare ECO: inputs tied and spares kept from repair

source flow/libraries.tcl
set spare_out $::env(SPARE_OUT)
read_db $spare_out/spare_2_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set tie_fanout 8

# Read the spares by cluster
set clusters {}
set handle [open $spare_out/spare_cells.tsv]
foreach text_line [split [read $handle] "\n"] {
  if {$text_line eq "" || [string match "#*" $text_line]} {
    continue
  }
  lassign [split $text_line "\t"] kind name master cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare tie: no spare $name"
  }
  dict lappend clusters $cluster $inst
}
close $handle

# Lock the placed cells
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Tie each cluster's inputs through ties of its own
# A flop's active-low reset goes high, every other input low. A tie drives
# at most eight pins, the fanout limit of the library.
set ties {}
set tie_nets {}
dict for {cluster members} $clusters {
  set low_pins {}
  set high_pins {}
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$iterm getNet] ne "NULL"} {
        error "spare tie: [$inst getName]/[$mterm getName] is connected already"
      }
      if {[$mterm getName] eq "RESET_B"} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  foreach {pins master_name output} [list $low_pins sg13g2_tielo L_LO $high_pins sg13g2_tiehi L_HI] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set name ${cluster}_tie_[llength $ties]
      set tie [odb::dbInst_create $block [$db findMaster $master_name] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set group [[lindex $members 0] getGroup]
      if {$group ne "NULL"} {
        $group addInst $tie
      }
      lappend ties [list $name $master_name $cluster]
      lappend tie_nets [$net getName]
    }
  }
}
puts "spare tie: [llength $ties] ties on [llength $tie_nets] nets for [dict size $clusters] clusters"

# Legalize the ties alone
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Keep spares, ties and their nets from repair and from buffering
dict for {cluster members} $clusters {
  foreach inst $members {
    $inst setDoNotTouch 1
  }
}
foreach entry $ties {
  [$block findInst [lindex $entry 0]] setDoNotTouch 1
}
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 1
}

# Check that no spare output drives a net
set driven {}
dict for {cluster members} $clusters {
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend driven [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
if {[llength $driven]} {
  error "spare tie: [llength $driven] spare outputs are connected, such as [lindex $driven 0]"
}

# Write the spare list that the checks read, and the tie nets
set handle [open $spare_out/spare_list.tsv w]
puts $handle "# Spare cells and their ties, written by spare/tie.tcl"
dict for {cluster members} $clusters {
  foreach inst $members {
    puts $handle [join [list spare [$inst getName] [[$inst getMaster] getName] $cluster] \t]
  }
}
foreach entry $ties {
  puts $handle [join [concat tie $entry] \t]
}
close $handle
set handle [open $spare_out/added_cells.tsv w]
puts $handle "# Cells added by the spare clusters, written by spare/tie.tcl"
dict for {cluster members} $clusters {
  foreach inst $members {
    set kind [expr {[[$inst getMaster] isSequential] ? "flop" : "spare"}]
    puts $handle [join [list added [$inst getName] [[$inst getMaster] getName] $kind] \t]
  }
}
foreach entry $ties {
  puts $handle [join [list added [lindex $entry 0] [lindex $entry 1] tie] \t]
}
close $handle
set handle [open $spare_out/tie_nets.txt w]
puts $handle "# Nets of the spare ties, written by spare/tie.tcl"
puts $handle [join $tie_nets \n]
close $handle

source flow/supplies.tcl
write_db $spare_out/spare_3_tie.odb
write_def $spare_out/spare_3_tie.def
puts "spare tie: saved $spare_out/spare_3_tie.odb"
