# Routed netlist timed from the hand-off views

set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)]} {
  set sram_masters $::env(SRAM_MASTERS)
}
set_thread_count $::env(VIEW_THREADS)

# Read the netlist with this corner's cells, SRAMs and parasitics
switch -glob -- $corner {
  slow_* { set side max }
  fast_* { set side min }
  default { error "view timing: corner $corner is neither slow nor fast" }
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
read_verilog $views/demod.v
link_design demod
set spef $views/demod_$corner.spef
read_spef $spef

# Count the port budgets from the corner's latency
# The stand-alone constraints give each clock the arrival that its budgets
# count from, the slow corner's as the maximum latency and the fast one's as
# the minimum. On propagated clocks that latency no longer applies, so it is
# added to every input delay and taken off every output delay of its clock.
set source [open $views/demod_$mode.sdc]
set lines [split [read -nonewline $source] "\n"]
close $source
foreach line $lines {
  if {[regexp {^set_clock_latency -(min|max) ([-0-9.]+) \[get_clocks \{(\S+)\}\]$} $line -> bound value clock]
      && $bound eq $side} {
    set latency($clock) $value
  }
}
if {![array exists latency]} {
  error "view timing: demod_$mode.sdc gives no -$side clock latency"
}
set shifted 0
set sdc $work/demod_${mode}_$corner.sdc
set sink [open $sdc w]
foreach line $lines {
  if {[regexp {^set_(input|output)_delay\M} $line]} {
    if {![regexp {^(set_(input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] (.*)$} $line \
          -> command direction value clock rest]} {
      error "view timing: unread port delay: $line"
    }
    if {![info exists latency($clock)]} {
      error "view timing: clock $clock has no -$side latency"
    }
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set value [format %.4f [expr {$value + $sign * $latency($clock)}]]
    set line "$command $value -clock \[get_clocks \{$clock\}\] $rest"
    incr shifted
  } elseif {[regexp {^set_clock_latency\M} $line]} {
    continue
  }
  puts $sink $line
}
close $sink
if {$shifted == 0} {
  error "view timing: demod_$mode.sdc has no port delay"
}
puts "view timing: $mode $corner, $shifted port delays counted from the clock latency"

# Time on the built tree
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > $work/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 > $work/hold_${mode}_$corner.rpt
puts [format "view timing: %s %s setup %.6f ns, hold %.6f ns" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
