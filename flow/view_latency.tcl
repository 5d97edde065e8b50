# Mean clock arrival of one mode and corner

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set flow_out $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)]} {
  set sram_masters $::env(SRAM_MASTERS)
}
set_thread_count $::env(VIEW_THREADS)

# Read this corner alone, with its written parasitics
set sram_corner [string map {m40C m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $flow_out/9_final.odb
set spef $views_out/demod_$corner.spef
read_spef $spef

# Read the committed constraints on the built tree
# The mean arrival is taken over the registers on each clock's port paths,
# which the mode's case analysis decides, and with the clock ports driven as
# the constraints say, so every mode and corner is measured on its own.
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(FUNC_SDC)
} else {
  read_sdc constraints/demod_$mode.sdc
}
read_spef $spef
set_propagated_clock [all_clocks]

# Record the clock arrival that the port budgets count from
# The committed constraints count each budget from the register nearest the
# mean arrival, late for the largest delays and early for the least, with
# the derates applied. The stand-alone constraints carry these arrivals as
# plain latencies.
set latency_file [open $views_out/scratch/latency_${mode}_$corner.tcl w]
foreach clock {clk_core clk_cfg clk_adc clk_fec} {
  set reference [lindex [at_mean_arrival $clock] end]
  set late [get_property $reference arrival_max_rise]
  set early [get_property $reference arrival_min_rise]
  puts $latency_file [list set latency($clock,$corner,late) [format %.4f $late]]
  puts $latency_file [list set latency($clock,$corner,early) [format %.4f $early]]
  puts [format "latency: %s %s %s %.3f to %.3f ns at %s" $mode $corner $clock $early $late \
    [get_full_name $reference]]
}
close $latency_file
puts [format "latency: %s %s setup %.3f ns, hold %.3f ns" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
