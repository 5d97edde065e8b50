# Release 2.2 snapshot and new-logic paths

source flow/corners.tcl
set parasitics $::env(SNAPSHOT_PARASITICS)
foreach input [list $::env(SNAPSHOT_DEF) $parasitics/slow_1p08V_125C.spef $parasitics/fast_1p32V_m40C.spef] {
  if {![file readable $input]} {
    error "snr snapshot paths: cannot read $input"
  }
}
source $::env(SNAPSHOT_CONES)
read_def $::env(SNAPSHOT_DEF)
set ::clock_tree_built 1
read_sdc constraints/demod_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

# Sort the new flops by unit
# The snapshot is every new flop of the window unit that a clk_cfg register
# reads. The rest are grouped by the unit they lie in.
set cells_by_name {}
foreach cell [get_cells *] {
  dict set cells_by_name [string map {\\ {}} [get_full_name $cell]] $cell
}
set groups {}
foreach flop [dict get $cones flops] {
  set name [dict get $flop name]
  if {![dict exists $cells_by_name $name]} {
    error "snr snapshot paths: no new flop $name in the layout"
  }
  set unit [lindex [split $name .] 0]
  if {$unit eq "u_pilot_phase"} {
    set unit u_pilot_phase.u_snr_subblock
  }
  dict lappend groups $unit [dict get $cells_by_name $name]
}

proc worst {kind from to corner} {
  set paths [find_timing_paths -path_delay $kind -from $from -to $to -group_path_count 1 -corner $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set cfg_registers [all_registers -clock clk_cfg -edge_triggered]
set cfg_names {}
foreach cell $cfg_registers {
  dict set cfg_names [get_full_name $cell] 1
}
set snapshot {}
foreach cell [dict get $groups u_snr_window] {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  foreach reader [get_cells -quiet -of_objects [get_fanout -from $pin -endpoints_only -flat]] {
    if {[dict exists $cfg_names [get_full_name $reader]]} {
      lappend snapshot $cell
      break
    }
  }
}
puts "snr snapshot paths: [llength $snapshot] snapshot flops of u_snr_window read by clk_cfg registers"
if {[llength $snapshot] == 0} {
  error "snr snapshot paths: no snapshot flop is read by a clk_cfg register"
}

# Report the snapshot into clk_cfg and the data paths into each group
foreach {label from to} [list "snapshot into clk_cfg" $snapshot $cfg_registers] {
  foreach {kind corner} {max slow min fast} {
    set result [worst $kind $from $to $corner]
    if {$result eq ""} {
      error "snr snapshot paths: no $kind path for $label"
    }
    lassign $result slack start end
    puts [format "snr snapshot paths: %s, %s at %s, slack %.3f ns, %s to %s" $label \
      [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack $start $end]
  }
}
# The clear request and WINDOW, from csr's clk_cfg registers into the window
# unit, which lies across the die from them
set window_cells [dict get $groups u_snr_window]
set window_gate [get_pins -quiet u_snr_window.u_window_gate.u_cell/GATE]
set clear_request [get_cells -quiet {u_csr.clear_request\[7\]*}]
set window_setting [get_cells -quiet {u_csr.snr_window*}]
if {[llength $window_gate] != 1 || [llength $clear_request] != 1 || [llength $window_setting] != 4} {
  error "snr snapshot paths: window gate [llength $window_gate], clear request [llength $clear_request],\
    WINDOW [llength $window_setting] cells found, 1, 1 and 4 expected"
}
foreach {label from to} [list "clear into the window gate" $clear_request $window_gate \
    "clear into the window unit" $clear_request $window_cells "WINDOW into the window unit" $window_setting $window_cells] {
  foreach {kind corner} {max slow min fast} {
    set result [worst $kind $from $to $corner]
    if {$result eq ""} {
      error "snr snapshot paths: no $kind path for $label"
    }
    lassign $result slack start end
    puts [format "snr snapshot paths: %s, %s at %s, slack %.3f ns, %s to %s" $label \
      [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack $start $end]
  }
}

dict for {unit cells} $groups {
  set data_pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend data_pins $pin
      }
    }
  }
  foreach {kind corner} {max slow min fast} {
    set result [worst $kind [all_registers] $data_pins $corner]
    if {$result eq ""} {
      continue
    }
    lassign $result slack start end
    puts [format "snr snapshot paths: into %s (%d flops), %s at %s, slack %.3f ns, from %s" $unit \
      [llength $cells] [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack $start]
  }
}
report_checks -path_delay max -from $snapshot -to $cfg_registers -corner slow -fields {capacitance slew} -digits 3
report_checks -path_delay min -from $snapshot -to $cfg_registers -corner fast -digits 3
