# Placed timing report for one mode

source flow/libraries.tcl
read_db $flow_out/5_detail_place.odb
set mode $::env(SIGNOFF_MODE)
if {$mode eq "func"} {
  read_sdc $::env(FUNC_SDC)
} else {
  read_sdc constraints/demod_$mode.sdc
}
source flow/wire_rc.tcl

# Estimate wires from the placement
estimate_parasitics -placement

set report $flow_out/reports/placed_$mode.rpt
file mkdir [file dirname $report]

# Write worst paths per clock
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

# Print the worst slack of each path group
# Clock groups hold setup and hold, asynchronous holds recovery and removal,
# and path delay holds the bounded crossings.
set slacks {}
foreach delay {max min} {
  with_output_to_variable text {report_checks -path_delay $delay -group_path_count 1 -format end -digits 3}
  set group ""
  foreach text_line [split $text "\n"] {
    if {[regexp {^\S+ group (.+)$} $text_line -> name]} {
      set group $name
    } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $text_line -> slack]} {
      dict set slacks $group $delay $slack
      set group ""
    }
  }
}
if {[dict size $slacks] == 0} {
  error "placed timing: no path group found in the report"
}
dict for {group values} $slacks {
  set late [expr {[dict exists $values max] ? [dict get $values max] : "none"}]
  set early [expr {[dict exists $values min] ? [dict get $values min] : "none"}]
  puts [format "placed timing: %-5s %-14s late %8s early %8s" $mode $group $late $early]
}
puts [format "placed timing: %-5s total negative setup slack %.3f" $mode [total_negative_slack -max]]
puts "placed timing: report in $report"
