# Clock insertion and skew check

# Limits of the specification, in ns
set insertion_limits {clk_core 2.7}
set skew_limits {clk_core 0.6 clk_cfg 0.5 clk_adc 0.5 clk_fec 0.5}

source flow/corners.tcl
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Bound the clk_cfg mean by the core period
# The synchronous paths between clk_cfg and clk_core allow their means 0.3 ns
# apart at 8.333 ns, which is 3.6% of the period, and the bound follows it.
set core_period [get_property [get_clocks clk_core] period]
set cfg_to_core_mean [expr {0.036 * $core_period}]
puts [format "check clocks: clk_core period %.3f ns, clk_cfg mean within %.3f ns" $core_period $cfg_to_core_mean]

# Measure the tree alone
# The constraints derate every delay by 5% for variation. Insertion and skew
# are taken without it, since the timing checks already hold that margin.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set failures {}

# Hold the listed spares to their rule
# A spare flop's clock is tied low, so it is no sink. The make target sets
# the list, empty for a layout without spares, so that a list left in the
# environment is never read.
if {![info exists ::env(CHECK_SPARE_LIST)]} {
  puts "check clocks: FAIL CHECK_SPARE_LIST is not set (the make target sets it, empty without spares)"
  exit 1
}
set spares {}
if {$::env(CHECK_SPARE_LIST) eq ""} {
  puts "check clocks: no spare list is read"
} else {
  source scripts/spare_rule.tcl
  set result [spare_rule_judge $::env(CHECK_SPARE_LIST)]
  set spares [dict get $result spares]
  set faults [dict get $result faults]
  puts "check clocks: [spare_rule_summary $result], [llength $faults] faults"
  foreach fault [lrange $faults 0 9] {
    puts "check clocks: FAIL spare rule: $fault"
  }
  if {[llength $faults]} {
    lappend failures "[llength $faults] faults of the spare rule"
  }
}

# Collect the sinks
# Every edge-triggered register and every SRAM clock pin counts, gated or
# not. Clock gates are no sinks and are left out.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $spares [get_full_name [get_property $pin instance]]]} {
    lappend sinks $pin
  }
}
foreach pin [get_pins -quiet {*.u_macro/A_CLK *.u_macro/B_CLK}] {
  lappend sinks $pin
}
puts "check clocks: [llength $sinks] sinks"

# Read the rising-edge arrivals at one pin as {clock early late} triples
proc rising_arrivals {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  set readings {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([0-9.-]+):([0-9.-]+)} $text] {
    lappend readings [list $clock $early $late]
  }
  return $readings
}

proc passes_clock {instance} {
  set cell [get_property $instance liberty_cell]
  expr {$cell ne "" && ![get_property $instance is_clock_gate] && ([$cell is_buffer] || [$cell is_inverter])}
}

# Find the sinks behind each clock gate
# The gate's output is followed through buffers and inverters. A sink
# behind a gate hung below another belongs to the lower gate.
set sink_names {}
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] 1
}
set gated {}
set gate_sinks {}
set gate_arrivals {}
foreach gate [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"] {
  set gate_name [get_full_name $gate]
  set output [get_pins -of_objects $gate -filter "direction == output"]
  dict set gate_sinks $gate_name 0
  set queue [list [get_property $output net]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      set instance [get_property $load instance]
      if {[dict exists $sink_names $load_name]} {
        dict set gated $load_name $gate_name
        dict incr gate_sinks $gate_name
      } elseif {[passes_clock $instance]} {
        set following [get_pins -of_objects $instance -filter "direction == output"]
        lappend queue [get_property $following net]
      }
    }
  }
  foreach corner {slow fast} {
    set readings [rising_arrivals $output $corner]
    dict set gate_arrivals $gate_name $corner $readings
    if {![llength $readings]} {
      puts "check clocks: FAIL no rising clock leaves gate $gate_name ($corner)"
      lappend failures "no clock leaves gate $gate_name at $corner"
    }
  }
}
dict for {gate_name count} $gate_sinks {
  puts "check clocks: gate $gate_name clocks $count sinks"
  if {$count == 0} {
    lappend failures "gate $gate_name clocks no sink"
  }
}

# Read each sink's rising-edge arrival at both corners
# A gated sink's arrival must come through its gate, so it is compared with
# the arrival of the same clock at the gate's output.
set arrivals {}
set unclocked 0
set gated_unclocked 0
set bypassed 0
foreach pin $sinks {
  set name [get_full_name $pin]
  foreach corner {slow fast} {
    set readings [rising_arrivals $pin $corner]
    foreach reading $readings {
      lassign $reading clock early late
      dict lappend arrivals "$clock $corner" [list $early $late $name]
    }
    if {![llength $readings]} {
      incr unclocked
      if {$unclocked <= 5} {
        puts "check clocks: FAIL no rising clock arrives at $name ($corner)"
      }
    }
    if {![dict exists $gated $name]} {
      continue
    }
    set gate_name [dict get $gated $name]
    if {![llength $readings]} {
      incr gated_unclocked
      if {$gated_unclocked <= 5} {
        puts "check clocks: FAIL gated sink $name has no arrival through $gate_name ($corner)"
      }
      continue
    }
    foreach reading $readings {
      lassign $reading clock early late
      set through 0
      foreach gate_reading [dict get $gate_arrivals $gate_name $corner] {
        lassign $gate_reading gate_clock gate_early gate_late
        if {$gate_clock eq $clock && $early >= $gate_early && $late >= $gate_late} {
          set through 1
        }
      }
      if {!$through} {
        incr bypassed
        if {$bypassed <= 5} {
          puts "check clocks: FAIL $clock arrives at $name ($corner) before it leaves $gate_name"
        }
      }
    }
  }
}
if {$unclocked} {
  lappend failures "$unclocked sink readings without a clock"
}
if {$gated_unclocked} {
  lappend failures "$gated_unclocked gated sink readings without an arrival through their gate"
}
if {$bypassed} {
  lappend failures "$bypassed gated sink readings not through their gate"
}

# Judge each domain at each corner
set means {}
foreach clock {clk_core clk_cfg clk_adc clk_fec} {
  foreach corner {slow fast} {
    if {![dict exists $arrivals "$clock $corner"]} {
      lappend failures "$clock reaches no sink at $corner"
      puts "check clocks: FAIL $clock reaches no sink at $corner"
      continue
    }
    set readings [dict get $arrivals "$clock $corner"]
    set earliest [lindex [lsort -real -index 0 $readings] 0]
    set latest [lindex [lsort -real -index 1 $readings] end]
    set first [lindex $earliest 0]
    set last [lindex $latest 1]
    set sum 0.0
    foreach reading $readings {
      set sum [expr {$sum + ([lindex $reading 0] + [lindex $reading 1]) / 2.0}]
    }
    set mean [expr {$sum / [llength $readings]}]
    dict set means $clock $corner $mean
    set skew [expr {$last - $first}]
    set verdict pass
    if {[dict exists $insertion_limits $clock] && $last > [dict get $insertion_limits $clock]} {
      set verdict FAIL
      lappend failures [format "%s insertion %.3f ns at %s" $clock $last $corner]
    }
    if {$skew > [dict get $skew_limits $clock]} {
      set verdict FAIL
      lappend failures [format "%s skew %.3f ns at %s" $clock $skew $corner]
    }
    puts [format "check clocks: %-4s %-8s %-4s %5d sinks, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
      $verdict $clock $corner [llength $readings] $first $last $mean $skew]
    puts [format "check clocks:      earliest %s, latest %s" [lindex $earliest 2] [lindex $latest 2]]
    set behind 0
    set domain_gates {}
    foreach reading $readings {
      if {[dict exists $gated [lindex $reading 2]]} {
        incr behind
        dict set domain_gates [dict get $gated [lindex $reading 2]] 1
      }
    }
    if {$behind} {
      puts [format "check clocks:      %d sinks behind %d gates, timed through them" $behind [dict size $domain_gates]]
    } else {
      puts "check clocks:      no sink behind a gate"
    }
  }
}

# Hold clk_cfg's mean insertion to clk_core's
foreach corner {slow fast} {
  if {![dict exists $means clk_cfg $corner] || ![dict exists $means clk_core $corner]} {
    continue
  }
  set offset [expr {[dict get $means clk_cfg $corner] - [dict get $means clk_core $corner]}]
  set verdict [expr {abs($offset) <= $cfg_to_core_mean ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failures [format "clk_cfg mean %.3f ns from clk_core at %s" $offset $corner]
  }
  puts [format "check clocks: %-4s clk_cfg mean insertion %+.3f ns from clk_core's at %s" $verdict $offset $corner]
}

if {[llength $failures]} {
  puts "check clocks: FAIL [join $failures {; }]"
  exit 1
}
puts "check clocks: PASS"
