# Setup endpoints of the placed layout

source flow/libraries.tcl
read_db $flow_out/5_detail_place.odb
read_sdc $::env(FUNC_SDC)
source flow/wire_rc.tcl
estimate_parasitics -placement

# List the worst path of each endpoint below the bound
set out $::env(ENDPOINTS_OUT)
set slack_max [expr {[info exists ::env(ENDPOINTS_SLACK)] ? $::env(ENDPOINTS_SLACK) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
set sink [open $out w]
puts $sink "# endpoint\tstartpoint\tstart_clock\tend_clock\tslack_ns\tcheck\tlevels"
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_clock_name [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  set end_clock_name [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
  set check setup
  if {[regexp {/(RESET_B|SET_B)$} $end_name]} {
    set check recovery
  }
  set levels [llength [get_property $path points]]
  puts $sink [format "%s\t%s\t%s\t%s\t%.3f\t%s\t%d" $end_name $start_name $start_clock_name $end_clock_name \
    [get_property $path slack] $check $levels]
}
close $sink
puts "endpoints: [llength $paths] setup endpoints below $slack_max ns in $out"
