# Reset tree check

# Limits of the specification
# Delay stages allowed between each synchronizer's test mode multiplexer and
# its root buffer, on top of the levels that the fanout needs. Removal in scan
# shift needs none.
set root_stage_limits {
  u_core_reset 0
  u_core_crossing_reset 0
  u_cfg_reset 0
  u_cfg_crossing_reset 0
  u_adc_reset 0
  u_fec_reset 0
}
set tree_fanout 8
set most_depths 2
# Latest release at the u_core_reset flops after their latest clk_core
# insertion, slow corner, in ns
set release_margin 2.2
set margin_domain u_core_reset
set margin_corner slow

source flow/corners.tcl
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
if {[info exists ::env(CHECK_SDC)]} {
  read_sdc $::env(CHECK_SDC)
} else {
  read_sdc $::env(FUNC_SDC)
}

# Time the design once
# Arrivals keep the constraints' derating, as recovery and removal are timed
# with it. The first update prints the parasitic warnings, so it runs here,
# before any arrival report is read.
report_worst_slack -max -digits 3

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check reset trees: FAIL $text"
}

# Hold the listed spares to their rule
# A spare flop's reset is tied high, so it belongs to no tree. The make
# target sets the list, empty for a layout without spares, so that a list
# left in the environment is never read.
if {![info exists ::env(CHECK_SPARE_LIST)]} {
  fail "CHECK_SPARE_LIST is not set (the make target sets it, empty without spares)"
  exit 1
}
set spares {}
if {$::env(CHECK_SPARE_LIST) eq ""} {
  puts "check reset trees: no spare list is read"
} else {
  source scripts/spare_rule.tcl
  set result [spare_rule_judge $::env(CHECK_SPARE_LIST)]
  set spares [dict get $result spares]
  set faults [dict get $result faults]
  puts "check reset trees: [spare_rule_summary $result], [llength $faults] faults"
  foreach fault [lrange $faults 0 9] {
    puts "check reset trees: FAIL spare rule: $fault"
  }
  if {[llength $faults]} {
    lappend failures "[llength $faults] faults of the spare rule"
  }
}

# Read one arrival report
# Every line must be a clock edge, or no clock, with its rise and fall
# arrivals, so a changed report format fails here instead of reading as no
# arrival.
proc arrivals {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  set readings {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^r (\S+):(\S+) f (\S+):(\S+)$} $line -> rise_early rise_late fall_early fall_late]} {
      lappend readings [list {} {} $rise_early $rise_late $fall_early $fall_late]
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      fail "unparsed arrival line at [get_full_name $pin] ($corner): $line"
      continue
    }
    lappend readings [list $clock $edge $rise_early $rise_late $fall_early $fall_late]
  }
  return $readings
}

# Take the rising arrival from one clock's rising edge, as {early late}
proc rising_arrival {pin corner clock} {
  foreach reading [arrivals $pin $corner] {
    lassign $reading name edge early late
    if {$name eq $clock && $edge eq "^" && [string is double -strict $early] && [string is double -strict $late]} {
      return [list $early $late]
    }
  }
  return {}
}

proc driven_net {instance} {
  set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
  if {[llength $outputs] != 1} {
    return {}
  }
  set net [get_property [lindex $outputs 0] net]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc load_pins {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

proc cell_kind {instance} {
  set cell [get_property $instance liberty_cell]
  if {$cell eq ""} {
    return other
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return other
}

# Find the synchronizers
set synchronizers {}
foreach cell [get_cells -quiet {u_*_reset.sync_stage2*}] {
  if {![regexp {^(u_\w+_reset)\.sync_stage2} [get_full_name $cell] -> name]} {
    continue
  }
  if {[dict exists $synchronizers $name]} {
    fail "$name has more than one second stage"
    continue
  }
  dict set synchronizers $name $cell
}
puts "check reset trees: [dict size $synchronizers] synchronizers found"
foreach name [dict keys $root_stage_limits] {
  if {![dict exists $synchronizers $name]} {
    fail "no synchronizer $name"
  }
}
foreach name [dict keys $synchronizers] {
  if {![dict exists $root_stage_limits $name]} {
    fail "synchronizer $name has no limit in the specification"
    dict unset synchronizers $name
  }
}

# Walk each tree from its multiplexer
# A flop's level is the number of buffers, delay cells and inverters between
# the multiplexer output and its RESET_B pin. A flop on the multiplexer's own
# net is at level 0.
set trees {}
set reached {}
foreach name [dict keys $synchronizers] {
  set stage [dict get $synchronizers $name]
  set clock_pins [get_pins -quiet -of_objects $stage -filter "is_register_clock == 1"]
  set clock {}
  if {[llength $clock_pins] == 1} {
    foreach reading [arrivals [lindex $clock_pins 0] slow] {
      if {[lindex $reading 1] eq "^" && [lindex $reading 2] ne "---"} {
        lappend clock [lindex $reading 0]
      }
    }
  }
  if {[llength $clock] != 1} {
    fail "$name is clocked by [llength $clock] clocks, not one"
    continue
  }

  # Find the test mode multiplexer behind the second stage
  set multiplexers {}
  set queue {}
  foreach pin [get_pins -quiet -of_objects $stage -filter "direction == output"] {
    set net [get_property $pin net]
    if {$net ni {"" NULL}} {
      lappend queue [list $net 0]
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach entry $queue {
      lassign $entry net passed
      foreach pin [load_pins $net] {
        set instance [get_property $pin instance]
        if {[string match *mux2* [get_property $instance ref_name]]} {
          lappend multiplexers $instance
          set feed_buffers $passed
        } elseif {[cell_kind $instance] eq "buffer"} {
          foreach output [driven_net $instance] {
            lappend next [list $output [expr {$passed + 1}]]
          }
        }
      }
    }
    set queue $next
  }
  if {[llength $multiplexers] != 1} {
    fail "$name drives [llength $multiplexers] test mode multiplexers, not one"
    continue
  }
  set multiplexer [lindex $multiplexers 0]
  set root [driven_net $multiplexer]
  if {$root eq ""} {
    fail "$name multiplexer [get_full_name $multiplexer] drives no net"
    continue
  }

  # Count the root delay stages
  # A chain of single loads after the multiplexer ends in the root buffer,
  # which is a level of the tree, so only the stages ahead of it count.
  set root_stages 0
  set net $root
  while {1} {
    set loads [load_pins $net]
    if {[llength $loads] != 1} {
      break
    }
    set instance [get_property [lindex $loads 0] instance]
    if {[cell_kind $instance] ne "buffer"} {
      break
    }
    incr root_stages
    set net [driven_net $instance]
  }
  set root_stages [expr {max($root_stages - 1, 0)}]

  # Follow the buffers down to the clear pins
  set flops {}
  set buffers {}
  set other_loads {}
  set inverted_pins {}
  set queue [list [list $root 0 0]]
  while {[llength $queue]} {
    set next {}
    foreach entry $queue {
      lassign $entry net level inverted
      foreach pin [load_pins $net] {
        set instance [get_property $pin instance]
        if {[get_property $pin name] eq "RESET_B"} {
          set pin_name [get_full_name $pin]
          if {[dict exists $spares [get_full_name $instance]]} {
            fail "spare $pin_name is reached from $name"
            continue
          }
          if {[dict exists $reached $pin_name]} {
            fail "$pin_name is reached from both $name and [dict get $reached $pin_name]"
            continue
          }
          dict set reached $pin_name $name
          if {$inverted} {
            lappend inverted_pins $pin_name
          }
          lappend flops [list $pin $instance $level]
          continue
        }
        set kind [cell_kind $instance]
        if {$kind eq "other"} {
          lappend other_loads "[get_full_name $pin] ([get_property $instance ref_name])"
          continue
        }
        dict incr buffers [get_property $instance ref_name]
        set output [driven_net $instance]
        if {$output eq ""} {
          fail "buffer [get_full_name $instance] in the $name tree drives no net"
          continue
        }
        lappend next [list $output [expr {$level + 1}] [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    }
    set queue $next
  }
  if {[llength $inverted_pins]} {
    fail "[llength $inverted_pins] RESET_B pins get the reset of $name inverted, first [lindex $inverted_pins 0]"
  }
  if {![llength $flops]} {
    fail "$name tree reaches no RESET_B pin"
    continue
  }
  dict set trees $name [dict create clock [lindex $clock 0] multiplexer $multiplexer feed_buffers $feed_buffers root_stages $root_stages \
    flops $flops buffers $buffers other_loads $other_loads]
}

# Look for clear pins outside the trees
# Pins tied high and the synchronizers' own stages, which the reset port
# clears directly, are left out.
set orphans {}
foreach pin [get_pins -quiet */RESET_B] {
  set pin_name [get_full_name $pin]
  if {[dict exists $reached $pin_name] || [sta::pin_sim_logic_value $pin] eq "1"} {
    continue
  }
  if {[dict exists $spares [get_full_name [get_property $pin instance]]]} {
    continue
  }
  if {[regexp {^u_\w+_reset\.sync_stage[12]} $pin_name]} {
    continue
  }
  lappend orphans $pin_name
}
if {[llength $orphans]} {
  fail "[llength $orphans] RESET_B pins reached from no tree, first [lindex $orphans 0]"
}
puts "check reset trees: [dict size $reached] reset flops on [dict size $trees] trees"

# Judge each tree
foreach name [dict keys $trees] {
  set tree [dict get $trees $name]
  set clock [dict get $tree clock]
  set flops [dict get $tree flops]
  set count [llength $flops]

  # Count the levels that the fanout needs
  set needed 0
  for {set reach 1} {$reach < $count} {set reach [expr {$reach * $tree_fanout}]} {
    incr needed
  }
  set limit [expr {$needed + [dict get $root_stage_limits $name]}]

  set depths {}
  foreach flop $flops {
    dict incr depths [lindex $flop 2]
  }
  set levels [lsort -integer [dict keys $depths]]
  set shallowest [lindex $levels 0]
  set deepest [lindex $levels end]
  set verdict pass
  if {[llength $levels] > $most_depths} {
    set verdict FAIL
    lappend failures "$name flops at [llength $levels] levels"
  }
  if {$deepest > $limit} {
    set verdict FAIL
    lappend failures "$name $deepest levels deep against $limit"
  }
  set buffers [dict get $tree buffers]
  set buffer_count 0
  set by_master {}
  foreach master [lsort [dict keys $buffers]] {
    incr buffer_count [dict get $buffers $master]
    lappend by_master "$master [dict get $buffers $master]"
  }
  puts [format "check reset trees: %-4s %-22s %-8s %5d flops, levels %d to %d (%d depths), limit %d, %d delay stages, %d buffers" \
    $verdict $name $clock $count $shallowest $deepest [llength $levels] $limit [dict get $tree root_stages] $buffer_count]
  set histogram {}
  foreach level $levels {
    lappend histogram "$level:[dict get $depths $level]"
  }
  puts "check reset trees:      flops by level [join $histogram {, }]"
  if {$buffer_count} {
    puts "check reset trees:      buffers [join $by_master {, }]"
  }
  puts "check reset trees:      [dict get $tree feed_buffers] buffers between the synchronizer and [get_full_name [dict get $tree multiplexer]]"
  set other_loads [dict get $tree other_loads]
  if {[llength $other_loads]} {
    puts "check reset trees:      [llength $other_loads] loads not followed: [join [lrange $other_loads 0 4] {, }]"
  }

  # Read release and clock arrivals at the flops
  foreach corner {slow fast} {
    set release {}
    set insertion {}
    set missing 0
    foreach flop $flops {
      lassign $flop pin instance
      set arrival [rising_arrival $pin $corner $clock]
      set clock_pins [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]
      set latency {}
      if {[llength $clock_pins] == 1} {
        set latency [rising_arrival [lindex $clock_pins 0] $corner $clock]
      }
      if {![llength $arrival] || ![llength $latency]} {
        incr missing
        if {$missing <= 3} {
          puts "check reset trees: FAIL no $clock arrival at [get_full_name $pin] or its clock pin ($corner)"
        }
        continue
      }
      lappend release $arrival
      lappend insertion $latency
    }
    if {$missing} {
      lappend failures "$name $missing flops without an arrival at $corner"
      continue
    }
    set release_first [lindex [lsort -real -index 0 $release] 0 0]
    set release_last [lindex [lsort -real -index 1 $release] end 1]
    set insertion_first [lindex [lsort -real -index 0 $insertion] 0 0]
    set insertion_last [lindex [lsort -real -index 1 $insertion] end 1]
    dict set trees $name $corner [list $release_last $insertion_last]
    puts [format "check reset trees:      %-4s release %.3f to %.3f ns, %s insertion %.3f to %.3f ns" \
      $corner $release_first $release_last $clock $insertion_first $insertion_last]
  }

  # Report recovery and removal slack
  set pins [lmap flop $flops {lindex $flop 0}]
  set slacks {}
  foreach corner {slow fast} {
    foreach {check delay} {recovery max removal min} {
      set ends [find_timing_paths -path_delay $delay -to $pins -scenes $corner -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        fail "$name has no $check path at $corner"
        continue
      }
      lappend slacks [format "%s %s %.3f" $check $corner [get_property [lindex $ends 0] slack]]
    }
  }
  puts "check reset trees:      slack [join $slacks {, }] ns"
}

# Hold the core release to its clock
if {![dict exists $trees $margin_domain $margin_corner]} {
  fail "no release reading for $margin_domain at $margin_corner"
} else {
  lassign [dict get $trees $margin_domain $margin_corner] release_last insertion_last
  set lag [expr {$release_last - $insertion_last}]
  set verdict [expr {$lag <= $release_margin ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failures [format "%s release %.3f ns after its clock at %s" $margin_domain $lag $margin_corner]
  }
  puts [format "check reset trees: %-4s %s latest release %.3f ns after the latest insertion at %s, margin %.1f" \
    $verdict $margin_domain $lag $margin_corner $release_margin]
}

if {[llength $failures]} {
  puts "check reset trees: failed, [llength $failures] faults: [join $failures {; }]"
  exit 1
}
puts "check reset trees: passed, [dict size $trees] trees"
