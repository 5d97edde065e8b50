# Wire parasitics of the slow and fast corners

# Scale the platform's wire capacitance to each sign-off corner
# The sign-off times the slow corner with 1.12 times the nominal capacitance
# and the fast one with 0.88 times it, and keeps the resistance. From the
# nominal values alone, the flow read hold at the fast corner about 37 ps
# better than the sign-off at an SRAM data pin. The placement stages load
# only the slow views, as the one default corner.
set wire_capacitance_scale {}
foreach corner [sta::corners] {
  set name [$corner name]
  dict set wire_capacitance_scale $name [dict get {slow 1.12 fast 0.88 default 1.12} $name]
}

rename set_layer_rc nominal_set_layer_rc
rename set_wire_rc nominal_set_wire_rc
proc set_layer_rc {args} { scaled_rc nominal_set_layer_rc $args }
proc set_wire_rc {args} { scaled_rc nominal_set_wire_rc $args }

proc scaled_rc {command arguments} {
  foreach {corner scale} $::wire_capacitance_scale {
    set scaled $arguments
    set index [lsearch -exact $scaled -capacitance]
    if {$index >= 0} {
      incr index
      lset scaled $index [expr {[lindex $scaled $index] * $scale}]
    }
    if {$corner eq "default"} {
      $command {*}$scaled
    } else {
      $command -corner $corner {*}$scaled
    }
  }
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

rename set_layer_rc {}
rename set_wire_rc {}
rename nominal_set_layer_rc set_layer_rc
rename nominal_set_wire_rc set_wire_rc
