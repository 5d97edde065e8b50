# Assertion of the crossing reset copies

set corner $::env(RESET_ASSERT_CORNER)
set out $::env(RESET_ASSERT_OUT)
set def_file $::env(RESET_ASSERT_DEF)
set spef $::env(RESET_ASSERT_SPEF)
set sdc $::env(RESET_ASSERT_SDC)
set_thread_count $::env(RESET_ASSERT_THREADS)
file mkdir $out

# Check the inputs before the long reads
foreach input [list $def_file $spef $sdc] {
  if {![file readable $input]} {
    error "reset assert: cannot read $input"
  }
}
switch -glob -- $corner {
  slow_* - fast_* {}
  default { error "reset assert: corner $corner is neither slow nor fast" }
}
puts "reset assert: $corner from $def_file and $spef"

# Read one corner's views
# The SRAM views of the fast corner are characterized at -55 C, against the
# cells' -40 C.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)]} {
  set sram_masters $::env(SRAM_MASTERS)
}
set sram_corner [string map {m40C m55C} $corner]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_def $def_file

# Read the routed parasitics and the constraints on the built tree
# The constraints count port budgets from the tree's mean arrival, which needs
# the parasitics first. Their set_load lines leave the reduced nets stale
# until the parasitics are read again.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# Stop on loaded nets that the parasitics miss
# Unread inputs and open Q_N outputs drive no load and have no wires, so they
# are listed as unannotated and passed over.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  error "reset assert: cannot read report_parasitic_annotation"
}
set drivers [lmap line [lrange [split [string trim $text] \n] 1 end] {
  if {[regexp {^Found } $line]} break
  string trim $line
}]
if {[llength $drivers] != $listed} {
  error "reset assert: report_parasitic_annotation lists [llength $drivers] of $listed unannotated drivers"
}
set unloaded 0
foreach driver $drivers {
  set object [get_ports -quiet $driver]
  if {![llength $object]} {
    set object [get_pins -quiet $driver]
  }
  if {[llength $object] != 1} {
    error "reset assert: unannotated driver $driver matches [llength $object] pins"
  }
  set loads [expr {[llength [get_fanout -from $object -pin_levels 1]] - 1}]
  if {$loads > 0} {
    error "reset assert: driver $driver has $loads loads and no parasitics in $spef"
  }
  incr unloaded
}
puts "reset assert: every loaded net annotated, $unloaded unloaded drivers without parasitics"

# Find the clear pins of each copy's registers
# The walk runs before the clear arcs are enabled, so it ends at the RESET_B
# pins of the registers that the copy clears. It crosses the test bypass in
# either mode, since the mode's case analysis decides later which start the
# paths take. Each row gives the copy, its second stage, its reset port, its
# own clock and the clock that reads the registers.
set copies {
  core u_core_crossing_reset.sync_stage2* rst_core_n clk_core clk_cfg
  cfg  u_cfg_crossing_reset.sync_stage2*  rst_cfg_n  clk_cfg  clk_core
}
if {[info exists ::env(RESET_ASSERT_COPIES)]} {
  set copies $::env(RESET_ASSERT_COPIES)
}
if {![llength $copies] || [llength $copies] % 5} {
  error "reset assert: the copy list needs five words a copy: $copies"
}

# Registers that must be timed, a copy and a name pattern each
# Every register that a pattern matches among the copy's clears must reach
# the other clock at setup and at hold. Brackets in a name are matched by ?.
set required {}
if {[info exists ::env(RESET_ASSERT_REQUIRED)]} {
  set required $::env(RESET_ASSERT_REQUIRED)
}
if {[llength $required] % 2} {
  error "reset assert: the required list needs a copy and a pattern each: $required"
}
foreach {copy pattern} $required {
  if {[lsearch -exact [lmap {name a b c d} $copies {set name}] $copy] < 0} {
    error "reset assert: the required register $pattern names copy $copy, which is not in the copy list"
  }
}
foreach {copy pattern port own other} $copies {
  set flop [get_cells -quiet $pattern]
  if {[llength $flop] != 1} {
    error "reset assert: $pattern matches [llength $flop] cells, not one"
  }
  if {[llength [get_ports -quiet $port]] != 1 || [llength [get_clocks -quiet [list $own $other]]] != 2} {
    error "reset assert: the $copy copy names port $port and clocks $own and $other, which are not all in the design"
  }
  set copy_flop($copy) $flop
  set clears($copy) {}
  set registers {}
  set copy_output [get_pins -of_objects $flop -filter "direction == output"]
  foreach pin [get_fanout -from $copy_output -endpoints_only -trace_arcs all] {
    if {[regexp {^(.*)/RESET_B$} [get_full_name $pin] -> register]} {
      lappend clears($copy) $pin
      lappend registers $register
    }
  }
  if {![llength $clears($copy)]} {
    error "reset assert: the $copy copy [get_full_name $flop] reaches no RESET_B pin"
  }
  set clocked {}
  foreach register $registers {
    foreach clock [get_property [get_pins $register/CLK] clocks] {
      dict incr clocked [get_name $clock]
    }
  }
  set before [find_timing_paths -through $clears($copy) -to [get_clocks $other] -path_delay max -group_path_count 1]
  puts "reset assert: $copy copy [get_full_name $flop] clears [llength $clears($copy)] registers\
    (clocked by $clocked), [expr {[llength $before] ? "timed" : "no path"}] through them into $other with the clear arcs off"
}

# Enable the clear arcs
set sta_preset_clear_arcs_enabled 1

# Time each copy through its clears into the other domain
# The reset port is a start too, so that a copy that its port asserts through
# the test bypass is timed from the port's input delay. In func mode the
# bypass is held off and every path starts at the second stage's clock.
set table [open $out/reset_assert_$corner.tsv w]
puts $table "# copy\tcheck\tslack_ns\tlaunch\tlaunch_clock\tclear_pin\tclear_to_q_ns\tendpoint\tcapture_clock"
set failures {}
foreach {copy pattern port own other} $copies {
  set starts [concat $copy_flop($copy) [get_ports $port]]
  set bypass [find_timing_paths -from [get_ports $port] -through $clears($copy) -path_delay max -unconstrained \
    -group_path_count 1]
  if {[llength $bypass]} {
    puts "reset assert: $corner $copy copy: the port $port reaches the clears through the bypass, timed from its input delay"
  } else {
    puts "reset assert: $corner $copy copy: the port $port reaches no clear, so the copy asserts on its own clock"
  }
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -from $starts -through $clears($copy) -to [get_clocks $other] \
      -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      lappend failures "$copy $check: no path through the clears into $other"
      continue
    }
    set worst ""
    set launches {}
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set start_clock [get_property $path startpoint_clock]
      set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
      set end [get_full_name [get_property $path endpoint]]
      set end_clock [get_property $path endpoint_clock]
      set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
      dict incr launches "$start ($start_clock)"

      # Find the clear arc in the path
      # A register that a change reads from its inverted output clears to
      # Q_N, which counts as well.
      set clear_pin ""
      set previous ""
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {$previous ne "" && [regexp {^(.*)/RESET_B$} [lindex $previous 0] -> register]
            && $name in [list $register/Q $register/Q_N]} {
          set clear_pin [lindex $previous 0]
          set clear_delay [expr {[get_property $point arrival] - [lindex $previous 1]}]
          break
        }
        set previous [list $name [get_property $point arrival]]
      }
      if {$clear_pin eq ""} {
        lappend failures "$copy $check: the path to $end has no clear arc from RESET_B"
        continue
      }
      set slack [get_property $path slack]
      puts $table [format "%s\t%s\t%.4f\t%s\t%s\t%s\t%.4f\t%s\t%s" $copy $check $slack $start $start_clock \
        $clear_pin $clear_delay $end $end_clock]
      if {$worst eq ""} {
        set worst [list $slack $clear_pin $clear_delay $end]
      }
    }
    if {$worst eq ""} {
      continue
    }
    lassign $worst slack clear_pin clear_delay end
    if {$slack < 0} {
      lappend failures [format "%s %s: %.4f ns at %s, violated" $copy $check $slack $end]
    }
    puts "reset assert: $corner $copy copy $check into $other: [llength $paths] endpoints, launched from $launches"
    puts [format "reset assert: %s %s copy %s worst %.4f ns at %s through %s (clear to output %.4f ns)" \
      $corner $copy $check $slack $end $clear_pin $clear_delay]
    report_checks -from $starts -through $clears($copy) -to [get_clocks $other] -path_delay $side \
      -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 4 \
      > $out/reset_assert_${copy}_${check}_$corner.rpt
  }
}
close $table

# Time each cleared register on its own
# A register whose output stays in its own clock has no path and is listed
# as such. The count of registers that reach the other clock is printed.
set register_table [open $out/reset_assert_registers_$corner.tsv w]
puts $register_table "# copy\tregister\tsetup_slack_ns\tsetup_endpoint\thold_slack_ns\thold_endpoint"
foreach {copy pattern port own other} $copies {
  set starts [concat $copy_flop($copy) [get_ports $port]]
  set reaching 0
  foreach clear $clears($copy) {
    regexp {^(.*)/RESET_B$} [get_full_name $clear] -> register
    set row [list $copy $register]
    set sides 0
    foreach side {max min} {
      set paths [find_timing_paths -from $starts -through $clear -to [get_clocks $other] -path_delay $side \
        -group_path_count 1]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        lappend row [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
        incr sides
      } else {
        lappend row none none
      }
    }
    set register_sides($copy,$register) $sides
    set register_row($copy,$register) $row
    if {$sides} {
      incr reaching
    }
    puts $register_table [join $row \t]
  }
  puts "reset assert: $corner $copy copy: $reaching of [llength $clears($copy)] cleared registers reach $other"
}
close $register_table

# Check the required registers
foreach {copy pattern} $required {
  set matched 0
  set worst {}
  foreach name [array names register_sides $copy,*] {
    set register [string range $name [string length $copy,] end]
    if {![string match $pattern $register]} {
      continue
    }
    incr matched
    if {$register_sides($name) != 2} {
      lappend failures "$copy required register $register: no setup or no hold path into the other clock"
      continue
    }
    lassign $register_row($name) - - setup - hold -
    foreach check {setup hold} {
      set slack [set $check]
      if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
        dict set worst $check $slack
      }
    }
  }
  if {!$matched} {
    lappend failures "$copy required register $pattern: matches no register that the copy clears"
    continue
  }
  if {[dict size $worst]} {
    puts [format "reset assert: %s %s copy required %s: %d registers, worst setup %.4f ns, worst hold %.4f ns" \
      $corner $copy $pattern $matched [dict get $worst setup] [dict get $worst hold]]
  }
}

# Fail on any check left untimed or violated
if {[llength $failures]} {
  foreach failure $failures {
    puts "reset assert: $failure"
  }
  error "reset assert: [llength $failures] checks could not be timed or are violated"
}
puts "reset assert: $corner done, paths in $out/reset_assert_$corner.tsv"
