# Spare cell rule

# Read the spare list into a dict of name to kind, master and cluster
proc spare_list_read {path} {
  if {![file readable $path]} {
    error "spare list $path cannot be read"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set entries {}
  set number 0
  foreach text_line [split $text "\n"] {
    incr number
    if {[string trim $text_line] eq "" || [string match "#*" $text_line]} {
      continue
    }
    set fields [split $text_line "\t"]
    lassign $fields kind name master cluster
    if {[llength $fields] != 4 || $kind ni {spare tie} || "" in $fields} {
      error "spare list $path line $number is not kind, name, master and cluster: $text_line"
    }
    if {[dict exists $entries $name]} {
      error "spare list $path lists $name twice"
    }
    dict set entries $name [dict create kind $kind master $master cluster $cluster]
  }
  if {![llength [dict filter $entries script {name entry} {expr {[dict get $entry kind] eq "spare"}}]]} {
    error "spare list $path lists no spare"
  }
  return $entries
}

proc spare_boxes_overlap {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  expr {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0}
}

# Hold every listed spare and tie to the spare rule
# Returns a dict with the listed spares and ties by name as the timer names
# them (without the DEF's escapes) and the faults found.
proc spare_rule_judge {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set entries [spare_list_read $path]
  set faults {}
  set spares {}
  set ties {}

  # Find each listed cell and its master
  set present {}
  dict for {name entry} $entries {
    set plain [string map {\\ {}} $name]
    if {[dict get $entry kind] eq "spare"} {
      dict set spares $plain 1
    } else {
      dict set ties $plain 1
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is not in the layout"
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $entry master]} {
      lappend faults "$name is $master, listed as [dict get $entry master]"
    } elseif {[dict get $entry kind] eq "tie" && $master ni {sg13g2_tielo sg13g2_tiehi}} {
      lappend faults "tie $name is $master, no tie cell"
    } else {
      dict set present $name $inst
    }
  }

  # Tie every input and leave every output open
  dict for {name inst} $present {
    set entry [dict get $entries $name]
    if {[dict get $entry kind] ne "spare"} {
      continue
    }
    set cluster [dict get $entry cluster]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        lassign [expr {$pin eq "RESET_B" ? {high sg13g2_tiehi} : {low sg13g2_tielo}}] level tie
        if {$net eq "NULL"} {
          lappend faults "spare $name input $pin is open"
          continue
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
          }
        }
        set good 0
        if {[llength [$net getBTerms]] == 0 && [llength $drivers] == 1} {
          set driver [lindex $drivers 0]
          set driver_name [$driver getName]
          set good [expr {[[$driver getMaster] getName] eq $tie && [dict exists $entries $driver_name]
            && [dict get $entries $driver_name kind] eq "tie" && [dict get $entries $driver_name cluster] eq $cluster}]
        }
        if {!$good} {
          if {[llength [$net getBTerms]]} {
            set source "a port"
          } elseif {[llength $drivers]} {
            set source [join [lmap driver $drivers {$driver getName}] {, }]
          } else {
            set source nothing
          }
          lappend faults "spare $name input $pin is driven by $source, not tied $level by a tie of $cluster"
        }
      } elseif {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
        set others {}
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            lappend others "[[$other getInst] getName]/[[$other getMTerm] getName]"
          }
        }
        foreach port [$net getBTerms] {
          lappend others "port [$port getName]"
        }
        if {[llength $others]} {
          set more [expr {[llength $others] > 1 ? " and [expr {[llength $others] - 1}] more" : ""}]
          lappend faults "spare $name output $pin is not open, it drives [lindex $others 0]$more"
        }
      }
    }
  }

  # Stand in the rows, outside the macro halos and the placement blockages
  set halo [expr {round($::macro_halo * $dbu)}]
  set halos {}
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend halos [list [$inst getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $halos] || ![llength $blockages] || ![dict size $rows]} {
    error "spare rule: the layout has [llength $halos] macros, [llength $blockages] placement blockages\
      and [dict size $rows] row heights"
  }
  set row_orients {R0 {R0 MY} MX {MX R180}}
  dict for {name inst} $present {
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set where [format "%s at (%.2f, %.2f)" $name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set in_row 0
    if {[dict exists $rows [$box yMin]]} {
      foreach row [dict get $rows [$box yMin]] {
        lassign $row x0 x1 site orient
        if {$x0 <= [$box xMin] && [$box xMax] <= $x1 && ([$box xMin] - $x0) % $site == 0
            && [$inst getOrient] in [dict get $row_orients $orient]} {
          set in_row 1
        }
      }
    }
    if {!$in_row} {
      lappend faults "$where [$inst getOrient] stands in no row"
    }
    foreach entry $halos {
      if {[spare_boxes_overlap $cell [lindex $entry 1]]} {
        lappend faults "$where is in the halo of [lindex $entry 0]"
      }
    }
    foreach blockage $blockages {
      if {[spare_boxes_overlap $cell $blockage]} {
        lappend faults [format "%s is in the placement blockage at (%.2f, %.2f)" $where \
          [expr {double([lindex $blockage 0]) / $dbu}] [expr {double([lindex $blockage 1]) / $dbu}]]
        break
      }
    }
  }
  return [dict create spares $spares ties $ties faults $faults]
}

# Summary of a judgement, as every check prints it
proc spare_rule_summary {result} {
  set spares [dict size [dict get $result spares]]
  set ties [dict size [dict get $result ties]]
  return "$spares spares and $ties ties held to the spare rule"
}
