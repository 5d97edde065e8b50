# Timing views of one corner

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

# Pick the corner's libraries and capacitance factor
# The kit's extraction rules are nominal only. The slow and fast views take
# the sign-off's maximum and minimum RC, which scale every capacitance by
# 1.12 and 0.88 and leave resistance nominal.
switch -- $corner {
  slow_1p08V_125C {
    set sram_corner slow_1p08V_125C
    set capacitance_factor 1.12
  }
  typ_1p20V_25C {
    set sram_corner typ_1p20V_25C
    set capacitance_factor 1
  }
  fast_1p32V_m40C {
    set sram_corner fast_1p32V_m55C
    set capacitance_factor 0.88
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
set libraries [lmap library [get_libs *] {get_name $library}]
if {[llength $libraries] != [llength $sram_masters] + 1} {
  error "views: expected the cells and [llength $sram_masters] SRAMs, read $libraries"
}
foreach library $libraries {
  if {![string match *_$corner $library] && ![string match *_$sram_corner $library]} {
    error "views: library $library is not of corner $corner"
  }
}
puts "views: $corner libraries [join $libraries {, }]"
read_db $flow_out/9_final.odb

set nominal_spef $views_out/scratch/nominal.spef

# Scale the capacitances of the corner
# Each ground and coupling capacitance and each net total is multiplied out,
# so the file keeps the customary unit of 1 pF and a reader that ignores
# *C_UNIT still sees the corner. Resistances stay as extracted.
set source [open $nominal_spef]
set spef $views_out/demod_$corner.spef
set sink [open $spef w]
set section header
set units 0
set nets 0
while {[gets $source line] >= 0} {
  set words [split $line]
  switch -- [lindex $words 0] {
    *C_UNIT {
      if {$line ne "*C_UNIT 1 PF"} {
        error "views: $nominal_spef has $line, expected *C_UNIT 1 PF"
      }
      incr units
    }
    *D_NET {
      lset words 2 [format %.6g [expr {[lindex $words 2] * $capacitance_factor}]]
      set line [join $words]
      incr nets
    }
    *CAP {
      set section capacitance
    }
    *CONN - *RES - *INDUC - *END {
      set section other
    }
    default {
      if {$section eq "capacitance" && [llength $words] >= 3} {
        lset words end [format %.6g [expr {[lindex $words end] * $capacitance_factor}]]
        set line [join $words]
      }
    }
  }
  puts $sink $line
}
close $source
close $sink
if {$units != 1 || $nets == 0} {
  error "views: $nominal_spef holds $units capacitance units and $nets nets"
}
puts [format "views: %s capacitance times %s on %d nets" $corner $capacitance_factor $nets]
read_spef $spef

# Drop the boundary drivers from the functional constraints
# The drivers would name this corner's buffer and add its delay to every
# arc of the model, which the chip then counts a second time.
set source [open $::env(FUNC_SDC)]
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
# The parasitics are read again after the constraints, because the loads
# that they set reach a net's reduced model only on a fresh read.
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $spef
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name demod_$corner -cell_name demod $views_out/demod_$corner.lib

# Report a sample output
report_checks -path_delay max -to [get_ports m_axis_tvalid] -format end
report_checks -path_delay min -to [get_ports m_axis_tvalid] -format end
puts [format "views: %s model constraints, setup %.3f ns, hold %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

puts "views: wrote $views_out/demod_$corner.lib and $spef"
