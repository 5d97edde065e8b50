# Timing views of one corner

set corner $::env(VIEW_CORNER)
set flow_out $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set_thread_count $::env(VIEW_THREADS)

# Pick the corner's libraries and capacitance scale
# The kit's reference extraction rules are nominal only, and its other rule
# sets read 2.6 times the capacitance here. The slow and fast views scale the
# nominal capacitance by 1.12 and 0.88, the spread that the sign-off timing
# uses for maximum and minimum RC.
switch -- $corner {
  slow_1p08V_125C {
    set sram_corner slow_1p08V_125C
    set capacitance_scale 1.12
  }
  typ_1p20V_25C {
    set sram_corner typ_1p20V_25C
    set capacitance_scale 1
  }
  fast_1p32V_m40C {
    set sram_corner fast_1p32V_m55C
    set capacitance_scale 0.88
  }
  default {
    error "views: unknown corner $corner"
  }
}

# Read this corner alone
# With several corners loaded the fast model takes the slow clock-to-output
# delays, so every corner is written in a session of its own.
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $flow_out/9_final.odb

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal_spef $views_out/scratch/nominal_$corner.spef
write_spef $nominal_spef

# Scale the capacitance unit of the corner
set source [open $nominal_spef]
set text [read $source]
close $source
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" text]} {
  error "views: no capacitance unit in $nominal_spef"
}
set spef $views_out/demod_$corner.spef
set sink [open $spef w]
puts -nonewline $sink $text
close $sink
file delete $nominal_spef
read_spef $spef

# Drop the boundary drivers from the functional constraints
# The drivers would name this corner's buffer and add its delay to every
# arc of the model, which the chip then counts a second time.
set source [open constraints/demod_func.sdc]
set lines [split [read $source] "\n"]
close $source
set model_sdc $views_out/scratch/model_$corner.sdc
set sink [open $model_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sink $line
  }
}
close $sink

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Record the mean clock arrival at the registers
# The sign-off helper that the constraints source gives the figure, so the
# latencies of the stand-alone constraints are those that its port budgets
# count from.
set latency_file [open $views_out/scratch/latency_$corner.tcl w]
foreach clock {clk_core clk_cfg clk_adc clk_fec} {
  set arrival [mean_clock_arrival $clock]
  puts $latency_file [list set latency($clock,$corner) [format %.4f $arrival]]
  puts [format "views: %s mean clock arrival %s %.3f ns" $corner $clock $arrival]
}
close $latency_file

# Write the timing model
write_timing_model -library_name demod_$corner -cell_name demod $views_out/demod_$corner.lib

# Report a sample output
report_checks -path_delay max -to [get_ports m_axis_tvalid] -format end
report_checks -path_delay min -to [get_ports m_axis_tvalid] -format end
puts [format "views: %s setup %.3f ns, hold %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
puts "views: wrote $views_out/demod_$corner.lib and $spef"
