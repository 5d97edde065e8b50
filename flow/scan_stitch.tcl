# Scan chain stitching by location

source flow/libraries.tcl
read_db $flow_out/3_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its clock port
# Buffers, inverters and clock gates pass the clock on. An inverter marks the
# flop as falling-edge, which a chain must not mix with rising-edge flops.
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan stitch: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    switch -glob $master_name {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
      sg13g2_buf_* - sg13g2_clkbuf_* { set input A }
      sg13g2_inv_* - sg13g2_clkinv_* { set input A; set inverted [expr {!$inverted}] }
      default { error "scan stitch: clock net [$net getName] is driven by $master_name" }
    }
    set net [[$inst findITerm $input] getNet]
  }
  error "scan stitch: clock trace too deep"
}

# Sort the flops of each clock domain
set domains {clk_core {} clk_cfg {} clk_adc {} clk_fec {}}
set source_of_net {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $source_of_net $key]} {
    dict set source_of_net $key [clock_source $clock_net]
  }
  lassign [dict get $source_of_net $key] port inverted
  if {$inverted} {
    error "scan stitch: [$inst getName] is clocked on the falling edge of $port"
  }
  if {![dict exists $domains $port]} {
    error "scan stitch: [$inst getName] is clocked from port $port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {port flops} $domains {
  puts "scan stitch: $port has [llength $flops] scan flops"
}

# Order a group of flops as a U
# The chain climbs the west half of its group in boustrophedon bands and
# comes back down the east half, so that both ends lie near the test pins on
# the south edge.
proc order_chain {flops band} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    if {$x < $middle} {
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list 0 $row $along $inst]
    } else {
      set along [expr {$row % 2 ? $x : -$x}]
      lappend keyed [list 1 [expr {-$row}] $along $inst]
    }
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 3 }]
}

# Split clk_core into chains by x
set core_flops [lsort -real -index 1 [dict get $domains clk_core]]
set core_count [llength $core_flops]
set chains {}
for {set part 0} {$part < $scan_core_chains} {incr part} {
  set first [expr {$part * $core_count / $scan_core_chains}]
  set last [expr {($part + 1) * $core_count / $scan_core_chains - 1}]
  lappend chains [order_chain [lrange $core_flops $first $last] 40.0]
}
foreach port {clk_cfg clk_adc clk_fec} {
  lappend chains [order_chain [dict get $domains $port] 40.0]
}

# Get a net on an output pin, making one if it is open
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains
# Each chain ends in an AND with test_mode, which holds scan_out low outside
# test. The constant driver that synthesis left on scan_out is removed.
set test_mode [$block findNet test_mode]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  if {[llength $flops] == 0} {
    error "scan stitch: chain $chain is empty"
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_in_net [$scan_in getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $scan_in_net
  }
  set previous $scan_in_net
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q] "[$inst getName]_scan_q"]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set scan_out_net [$scan_out getNet]
  foreach iterm [$scan_out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      set still_used 0
      foreach other [$old getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set still_used 1
        }
      }
      if {!$still_used} {
        odb::dbInst_destroy $old
      }
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $scan_out_net
  set last [lindex $flops end]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED

  puts "scan stitch: chain $chain has [llength $flops] flops, first [[lindex $flops 0] getName], last [$last getName]"
}

source flow/supplies.tcl

# Time the stitched design
read_sdc $::env(FUNC_SDC)

# Stop on an unconstrained endpoint
# Only the reset ports go without an input delay, and endpoints that they
# alone reach are bounded by set_max_delay instead.
with_output_to_variable setup_text {check_setup -verbose}
set section ""
set unconstrained {}
foreach text_line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $text_line -> section]} {
    continue
  }
  set name [string trim $text_line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*missing set_input_delay*" $section] && $name in $asynchronous_ports} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $section]} {
    set other_starts 0
    foreach start [get_fanin -to [get_pins $name] -startpoints_only] {
      if {[get_full_name $start] ni $asynchronous_ports} {
        incr other_starts
      }
    }
    if {$other_starts == 0} {
      continue
    }
  }
  lappend unconstrained "$section: $name"
}
if {[llength $unconstrained]} {
  error "scan stitch: [llength $unconstrained] timing setup problems, such as [lindex $unconstrained 0]"
}

write_db $flow_out/4_scan_stitch.odb
puts "scan stitch: saved $flow_out/4_scan_stitch.odb"
