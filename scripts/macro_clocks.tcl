# SRAM clock arrivals against their flops

source flow/corners.tcl

# Read the layout and its parasitics
# Without a parasitics folder the wires are estimated from the placement,
# as the clock tree stage does.
set layout $::env(MACRO_CLOCKS_LAYOUT)
if {![file exists $layout]} {
  error "macro clocks: no layout $layout"
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set parasitics [expr {[info exists ::env(MACRO_CLOCKS_PARASITICS)] ? $::env(MACRO_CLOCKS_PARASITICS) : ""}]
if {$parasitics eq ""} {
  source flow/wire_rc.tcl
  estimate_parasitics -placement
  puts "macro clocks: $layout, wires estimated from the placement"
} else {
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    if {![file exists $parasitics/$file]} {
      error "macro clocks: no $file in $parasitics"
    }
    read_spef -corner $corner $parasitics/$file
  }
  puts "macro clocks: $layout, parasitics from $parasitics"
}

proc worst_slack {corner delay args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return -
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\((\S+) \^\) r ([0-9.-]+):([0-9.-]+)} $text -> clock early late]} {
    error "macro clocks: no rising clock arrives at [get_full_name $pin] ($corner)"
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

proc flop_clock_pins {pins} {
  set clock_pins {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![string match {sg13g2_*df*} [get_property $cell ref_name]]} {
      continue
    }
    lappend clock_pins [get_full_name $cell]/CLK
  }
  return [lmap name [lsort -unique $clock_pins] { get_pins $name }]
}

proc mean_arrival {pins corner clock} {
  set sum 0.0
  foreach pin $pins {
    lassign [arrival $pin $corner] flop_clock value
    if {$flop_clock ne $clock} {
      error "macro clocks: [get_full_name $pin] is clocked by $flop_clock, not $clock"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Find each SRAM port's capture and launch flops
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {[llength $macros] == 0} {
  error "macro clocks: no SRAM in $layout"
}
set ports {}
foreach macro $macros {
  foreach side {A B} {
    set outputs {}
    set inputs {}
    foreach macro_pin [get_pins $macro/${side}_*] {
      set direction [get_property $macro_pin direction]
      if {$direction eq "output"} {
        lappend outputs $macro_pin
      } elseif {$direction eq "input" && [get_full_name $macro_pin] ne "$macro/${side}_CLK"} {
        lappend inputs $macro_pin
      }
    }
    set captures [flop_clock_pins [get_fanout -from $outputs -endpoints_only -flat]]
    set launches [flop_clock_pins [get_fanin -to $inputs -startpoints_only -flat]]
    if {[llength $captures] + [llength $launches] == 0} {
      error "macro clocks: no flop captures from or launches into $macro/${side}_CLK"
    }
    lappend ports [list $macro $side $outputs $inputs $captures $launches]
  }
}

# Take the worst read setup and input hold of each port, derated
set slacks {}
foreach port $ports {
  lassign $port macro side outputs inputs
  foreach corner {slow fast} {
    dict set slacks $macro $side $corner [list [worst_slack $corner max -through $outputs] \
      [worst_slack $corner min -to $inputs]]
  }
}

# Compare the arrivals without the constraints' 5% derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts [format "%-26s %-5s %-8s %-4s %7s %5s %7s %7s %5s %7s %7s %7s %7s" \
  macro pin clock corner arrival flops capture delta flops launch delta setup hold]
foreach port $ports {
  lassign $port macro side outputs inputs captures launches
  set pin [get_pins $macro/${side}_CLK]
  foreach corner {slow fast} {
    lassign [arrival $pin $corner] clock pin_arrival
    set row [list [string map {.u_macro {}} $macro] ${side}_CLK $clock $corner [format %.3f $pin_arrival]]
    foreach flops [list $captures $launches] {
      if {[llength $flops] == 0} {
        lappend row 0 - -
        continue
      }
      set mean [mean_arrival $flops $corner $clock]
      lappend row [llength $flops] [format %.3f $mean] [format %+.3f [expr {$pin_arrival - $mean}]]
    }
    lappend row {*}[dict get $slacks $macro $side $corner]
    puts [format "%-26s %-5s %-8s %-4s %7s %5s %7s %7s %5s %7s %7s %7s %7s" {*}$row]
  }
}
puts "macro clocks: arrivals in ns without derates, delta is the pin's minus the flops' mean"
puts "macro clocks: setup is the worst read from the port, hold the worst path into it"
