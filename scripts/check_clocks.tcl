# Clock insertion and skew check

# Limits of the specification, in ns
set insertion_limits {clk_core 2.7}
set skew_limits {clk_core 0.6 clk_cfg 0.5 clk_adc 0.5 clk_fec 0.5}
set cfg_to_core_mean 0.3

source flow/corners.tcl
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/demod_func.sdc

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
# Every edge-triggered register and every SRAM clock pin counts. Clock gates
# are no sinks and are left out.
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

# Read each sink's rising-edge arrival at both corners
set arrivals {}
set unclocked 0
foreach pin $sinks {
  set name [get_full_name $pin]
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    set found 0
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([0-9.-]+):([0-9.-]+)} $text] {
      dict lappend arrivals "$clock $corner" [list $early $late $name]
      set found 1
    }
    if {!$found} {
      incr unclocked
      if {$unclocked <= 5} {
        puts "check clocks: FAIL no rising clock arrives at $name ($corner)"
      }
    }
  }
}
if {$unclocked} {
  lappend failures "$unclocked sink readings without a clock"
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
