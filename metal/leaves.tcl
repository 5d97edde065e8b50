# Clock arrivals on the leaves that the change's flops join

source flow/corners.tcl
set metal_out $::env(METAL_OUT)
set layout $::env(METAL_LAYOUT)
read_db $layout.odb
set ::clock_tree_built 1
read_sdc constraints/demod_func.sdc
source flow/wire_rc.tcl
read_spef $layout.spef

# Leaves and flops of the change, from its plan
set leaves {}
set handle [open $metal_out/plan.tsv]
foreach line [split [read $handle] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "clock"} {
    dict lappend leaves [lindex $fields 2] [lindex $fields 1]
  }
}
close $handle
if {[dict size $leaves] == 0} {
  error "metal leaves: the plan joins no clock leaf"
}

proc rising_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((\S+) \^\) r ([0-9.-]+):([0-9.-]+)} $text match clock early late]} {
    error "metal leaves: no rising arrival at [get_full_name $pin] ($corner)"
  }
  return $late
}

# Insertion range of each leaf's flops at both corners
set block [ord::get_db_block]
set report [open $metal_out/reports/leaves_[file tail $layout].tsv w]
puts $report "# Clock leaves of the change's flops in [file tail $layout], written by metal/leaves.tcl"
puts $report "leaf\tflops\tloads\tslow_first\tslow_last\tslow_skew\tfast_first\tfast_last\tfast_skew"
dict for {leaf flops} $leaves {
  set net [$block findNet $leaf]
  if {$net eq "NULL"} {
    error "metal leaves: no net $leaf"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set row [list $leaf [join $flops ,] [llength $pins]]
  foreach corner {slow fast} {
    set times [lmap pin $pins { rising_arrival $pin $corner }]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    lappend row [format %.3f $first] [format %.3f $last] [format %.3f [expr {$last - $first}]]
  }
  puts $report [join $row "\t"]
  puts "metal leaves: [join $row { }]"
}
close $report
