# Stand-alone constraints of one mode

set mode $::env(VIEW_MODE)
set flow_out $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)]} {
  set sram_masters $::env(SRAM_MASTERS)
}
set_thread_count $::env(VIEW_THREADS)

# Read the slow corner and the routed block
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_db $flow_out/9_final.odb

# Read the project constraints on ideal clocks
# Without a built tree the port delays count from the clock edge, so they are
# written as the plain budgets and no register pin is named.
if {$mode eq "func"} {
  read_sdc $::env(FUNC_SDC)
} else {
  read_sdc constraints/demod_$mode.sdc
}

# Set the measured tree latencies
# Each clock's latency is the arrival that the committed budgets count from,
# late at the slow corner and early at the fast one, each measured in this
# mode with that corner's libraries and parasitics alone.
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  source $views_out/scratch/latency_${mode}_$corner.tcl
}
foreach clock {clk_core clk_cfg clk_adc clk_fec} {
  set late $latency($clock,slow_1p08V_125C,late)
  set early $latency($clock,fast_1p32V_m40C,early)
  set_clock_latency -max $late [get_clocks $clock]
  set_clock_latency -min $early [get_clocks $clock]
  puts [format "constraints: %s %s latency %.3f to %.3f ns" $mode $clock $early $late]
}

# Write the constraints
set sdc $views_out/demod_$mode.sdc
write_sdc -digits 4 $sdc

# Replace the writer's stamp with a title
# The stamp lists the Liberty files read here, and the view must name no file.
set source [open $sdc]
set lines [split [read -nonewline $source] "\n"]
close $source
set sink [open $sdc w]
puts $sink "# demod $mode mode constraints, written from the routed block"
foreach line $lines {
  if {![regexp {^# (generated-by|libraries):} $line]} {
    puts $sink $line
  }
}
close $sink
puts "constraints: wrote $sdc"
