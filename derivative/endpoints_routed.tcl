# Setup endpoints of the routed layout at the slow corner

set def_file $::env(ENDPOINTS_DEF)
set spef $::env(ENDPOINTS_SPEF)
set out $::env(ENDPOINTS_OUT)
foreach input [list $def_file $spef $::env(FUNC_SDC)] {
  if {![file readable $input]} {
    error "routed endpoints: cannot read $input"
  }
}
set_thread_count 4

# Read the slow corner's views and the sign-off's parasitics
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $::env(SRAM_MASTERS) {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $::env(SRAM_MASTERS) {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_def $def_file
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# List the worst path of each endpoint
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000]
set sink [open $out w]
puts $sink "# endpoint\tstartpoint\tstart_clock\tend_clock\tslack_ns\tcheck\tlevels"
foreach path $paths {
  set start_name [get_full_name [get_property $path startpoint]]
  set end_name [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set check [expr {[regexp {/(RESET_B|SET_B)$} $end_name] ? "recovery" : "setup"}]
  puts $sink [format "%s\t%s\t%s\t%s\t%.3f\t%s\t%d" $end_name $start_name \
    [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}] \
    [get_property $path slack] $check [llength [get_property $path points]]]
}
close $sink
puts "routed endpoints: [llength $paths] setup endpoints in $out"
