# Slack of the paths through the nets of the metal-only change

source flow/corners.tcl
set metal_out $::env(METAL_OUT)
set mode $::env(METAL_MODE)
read_db $metal_out/9_final.odb
set ::clock_tree_built 1
read_sdc constraints/demod_$mode.sdc
source flow/wire_rc.tcl
read_spef $metal_out/9_final.spef

# Nets that the change joins, from its pin connections
set names {}
set handle [open $metal_out/plan.tsv]
foreach line [split [read $handle] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "connect" && [lindex $fields 3] ni $names} {
    lappend names [lindex $fields 3]
  }
}
close $handle

# Worst setup and hold through each, at both corners
set report [open $metal_out/reports/new_paths_$mode.tsv w]
puts $report "# Worst slack through the nets of the change in mode $mode, written by metal/new_paths.tcl"
puts $report "net\tsetup_slow\tsetup_fast\thold_slow\thold_fast"
set worst_setup 1e9
set worst_hold 1e9
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "metal new paths: no net $name"
  }
  set row [list $name]
  foreach {delay corner} {max slow max fast min slow min fast} {
    # Each path group gives its own worst path, so take the least of them
    set paths [find_timing_paths -through $net -path_delay $delay -corner $corner -sort_by_slack \
      -group_path_count 100]
    if {[llength $paths] == 0} {
      lappend row none
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    lappend row [format %.3f $slack]
    if {$delay eq "max"} {
      set worst_setup [expr {min($worst_setup, $slack)}]
    } else {
      set worst_hold [expr {min($worst_hold, $slack)}]
    }
  }
  puts $report [join $row "\t"]
}
close $report
puts [format "metal new paths: %s mode, %d nets, worst setup %.3f ns, worst hold %.3f ns" \
  $mode [llength $names] $worst_setup $worst_hold]
