# Release 2.2 fixes of the last violations on the routed database

source flow/corners.tcl
set eco_out $::env(ECO_OUT)
set mode $::env(ECO_FIX_MODE)
set_thread_count $::env(ECO_THREADS)
set steps {func {eco_4_route eco_5_fix_func} shift {eco_5_fix_func eco_5_fix}}
lassign [dict get $steps $mode] input output
read_db $eco_out/$input.odb
set ::clock_tree_built 1
read_sdc constraints/demod_$mode.sdc
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl

set block [ord::get_db_block]

# Time the routed wires
# The sign-off's own parasitics are read when a run of it names them, since
# the fix must close what the sign-off sees. Otherwise the router's
# extraction stands in, which reads about 4% more capacitance.
if {[info exists ::env(ECO_FIX_PARASITICS)] && $::env(ECO_FIX_PARASITICS) ne ""} {
  read_spef -corner slow $::env(ECO_FIX_PARASITICS)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_FIX_PARASITICS)/fast_1p32V_m40C.spef
  set source "the sign-off's parasitics"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_out/fix_$mode.spef
  read_spef $eco_out/fix_$mode.spef
  set source "the router's extraction"
}

proc violations {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set setup_count [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 10000 -endpoint_path_count 1]]
  set hold_count [llength [find_timing_paths -path_delay min -slack_max $::fix_hold_margin -group_path_count 10000 -endpoint_path_count 1]]
  return [list $setup $hold $setup_count $hold_count]
}

# The hold margin covers the difference between the two extractions.
set fix_hold_margin 0.02
lassign [violations] setup hold setup_count hold_count
puts [format "snr fix: %s mode on %s, setup %.3f ns (%d endpoints below 0), hold %.3f ns (%d below %.2f)" \
  $mode $source $setup $setup_count $hold $hold_count $fix_hold_margin]

# Read the cells that the ECO added, which alone may change
set new_cells {}
set lists {patch_cells.tsv scan_clock_reset_cells.tsv route_cells.tsv}
if {$mode eq "shift"} {
  lappend lists fix_func_cells.tsv
}
foreach list_name $lists {
  set handle [open $eco_out/$list_name]
  foreach text_line [split [read $handle] "\n"] {
    set fields [split $text_line "\t"]
    if {[lindex $fields 0] eq "added" && [$block findInst [lindex $fields 1]] ne "NULL"} {
      dict set new_cells [lindex $fields 1] 1
    }
  }
  close $handle
}

set repair_cells {}
set touched {}
if {$setup_count || $hold_count} {
  # Take the fill out of the rows before the start cells are locked
  remove_fillers

  # Keep every start cell, and every net that no new cell is on, from repair
  # The flags are lifted again before the database is saved.
  set kept_cells {}
  set start_status {}
  set new_places {}
  set open_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name]} {
      dict set new_places $name [list {*}[$inst getLocation] [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set open_nets [$net getName] 1
        }
      }
      continue
    }
    dict set start_status $name [list [$inst getPlacementStatus] {*}[$inst getLocation] [[$inst getMaster] getName]]
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_cells $inst
    }
  }
  set kept_nets {}
  foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }

  # Repair on the routed wires, then legalize and route what changed
  global_route -start_incremental
  if {$setup_count} {
    repair_timing -setup -skip_last_gasp
  }
  if {$hold_count} {
    repair_timing -hold -hold_margin $fix_hold_margin -skip_last_gasp
  }
  detailed_placement

  # Route again the nets of the repair cells and of new cells that repair
  # resized or legalizing moved
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      continue
    }
    if {![dict exists $new_cells $name]} {
      dict set repair_cells $name [[$inst getMaster] getName]
    }
    if {![dict exists $new_places $name]
        || [list {*}[$inst getLocation] [[$inst getMaster] getName]] ne [dict get $new_places $name]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts [format "snr fix: after repair, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
  dict for {name net} $touched {
    if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  foreach inst $kept_cells {
    $inst setDoNotTouch 0
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }

  # Stop if a start cell moved or changed size
  set changed_cells {}
  dict for {name place} $start_status {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed_cells "$name removed"
      continue
    }
    $inst setPlacementStatus [lindex $place 0]
    if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] ne [lrange $place 1 end]} {
      lappend changed_cells "$name from [lrange $place 1 end]"
    }
  }
  if {[llength $changed_cells]} {
    error "snr fix: [llength $changed_cells] start cells changed, such as [lindex $changed_cells 0]"
  }

  # Fill the rows and route in detail
  filler_placement $fill_cells
  check_placement -verbose
  source flow/supplies.tcl
  file mkdir $eco_out/reports
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $eco_out/reports/fix_${mode}_drc.rpt
  check_antennas
  set report [open $eco_out/reports/fix_${mode}_drc.rpt]
  set text [read $report]
  close $report
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "snr fix: no marker could be read from the report, which is not empty"
  }
  puts "snr fix: $mode mode, [dict size $repair_cells] repair cells, [dict size $touched] nets routed again, $markers markers left"
} else {
  puts "snr fix: $mode mode needs no fix"
}

# Write the lists of fix cells and routed nets
set list_file [open $eco_out/fix_${mode}_cells.tsv w]
puts $list_file "# Cells added by the $mode fixes of the ECO, written by snr/fix.tcl"
dict for {name master} $repair_cells {
  if {[$block findInst $name] ne "NULL"} {
    puts $list_file "added\t$name\t$master\trepair"
  }
}
close $list_file
set net_file [open $eco_out/fix_${mode}_nets.txt w]
puts $net_file "# Nets routed again by the $mode fixes of the ECO, written by snr/fix.tcl"
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $net_file $name
  }
}
close $net_file

write_db $eco_out/$output.odb
puts "snr fix: saved $eco_out/$output.odb"
