# Release 2.2 clock gates, clock and reset leaves and scan chain places

source flow/corners.tcl
set eco_out $::env(ECO_OUT)
set_thread_count $::env(ECO_THREADS)
source $::env(ECO_CONES)
read_db $eco_out/eco_2_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A leaf further than this from a new pin is out of reach, about twice the
# reset tree's leaf radius, so the pin takes a new leaf buffer instead.
set tree_reach 120.0
set leaf_fanout 8
set gate_leaf_buffer sg13g2_buf_8
set gate_upper_buffer sg13g2_buf_16
set gate_group_band 40.0
set added {}
set changed_nets {}
set tree_pins {}

# Read release 2.1's spares
# The spare flops have their clock tied off and lie on no chain, so the
# domain and chain walks below leave them out.
set spares {}
set handle [open $::env(ECO_SPARES)]
foreach text_line [split [read $handle] "\n"] {
  set fields [split $text_line "\t"]
  if {[lindex $fields 0] eq "spare"} {
    dict set spares [lindex $fields 1] 1
  }
}
close $handle

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst other} {
  lassign [centre $inst] x y
  lassign [centre $other] other_x other_y
  return [expr {double(abs($x - $other_x) + abs($y - $other_y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Connect a pin to a net that repair is kept from
# The reset and clock trees' nets and buffers are dont_touch, which also
# refuses a new pin, so the flags are lifted for the connection and set
# again.
proc join_net {iterm net} {
  set inst [$iterm getInst]
  set kept [$net isDoNotTouch]
  set inst_kept [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  $inst setDoNotTouch $inst_kept
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Pick the nearest net with room for one more load
# Distance counts from the net's driver. Returns the net and its distance,
# or an empty list when every net is full.
proc nearest_leaf {inst nets} {
  set best ""
  set best_distance 1e9
  foreach net $nets {
    if {[load_count $net] >= $::leaf_fanout} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set length [distance $inst $driver]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [list $best $best_distance]
}

# Nets on one pin of a list of flops
proc pin_nets {names pin} {
  set nets {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "snr scan clock reset: no peer flop $name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Trace a clock net back to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "snr scan clock reset: clock net [$net getName] has no driver"
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
      default { set input A }
    }
    set net [[$driver findITerm $input] getNet]
  }
  error "snr scan clock reset: clock trace too deep"
}

# Follow a scan path from a net to the next scan data pin or chain end gate
# Repair may have put buffers or inverter pairs on the way, which pass the
# path on. Only a pin reached through an even number of inverters counts.
proc scan_successor {net} {
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry current inverted
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        if {!$inverted && ($pin eq "SCD" || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A"))} {
          return $iterm
        }
        if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
          lappend next [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master_name]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Walk every chain from its scan input, flop by flop
proc chain_flops {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set iterm [scan_successor $net]
      if {$iterm eq ""} {
        error "snr scan clock reset: chain $chain breaks after [llength $flops] flops at [$net getName]"
      }
      if {[[$iterm getMTerm] getName] ne "SCD"} {
        break
      }
      lappend flops [$iterm getInst]
      set net [[[$iterm getInst] findITerm Q] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

proc chain_lengths {} {
  return [lmap flops [chain_flops] { llength $flops }]
}

set chains_before [chain_flops]
set lengths_before [lmap flops $chains_before { llength $flops }]
puts "snr scan clock reset: chain lengths before $lengths_before"

# Collect the scan enable nets of the old scan flops
set scan_enable_nets {}
set new_names [lmap flop [dict get $cones flops] { [$block findInst [dict get $flop name]] getName }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells || [$inst getName] in $new_names
      || [dict exists $spares [$inst getName]]} {
    continue
  }
  set scan_enable [[$inst findITerm SCE] getNet]
  if {$scan_enable ne "NULL" && $scan_enable ni $scan_enable_nets} {
    lappend scan_enable_nets $scan_enable
  }
}

# Hang each new gate on a tier buffer and build the tree behind it
# A gate stands at the centre of its flops. It hangs on the nearest tier
# buffer of its clock that has room under the fanout limit, as release 2.0's
# gates do, never on a leaf, whose flops it would clock late. The tree
# behind it groups the flops by 8 in bands, with a leaf buffer at each
# group's centre, and the leaf buffers again by 8 up to the gate.
proc point_groups {items size} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set row [expr {int(floor($y / ($::gate_group_band * $::dbu)))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  set count [expr {int(ceil([llength $ordered] / double($size)))}]
  set per_group [expr {int(ceil([llength $ordered] / double($count)))}]
  set groups {}
  for {set start 0} {$start < [llength $ordered]} {incr start $per_group} {
    lappend groups [lmap entry [lrange $ordered $start [expr {$start + $per_group - 1}]] { lindex $entry 2 }]
  }
  return $groups
}

proc items_centre {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

set new_gates {}
foreach gate [dict get $cones clock_gates] {
  set inst [$block findInst [dict get $gate name]]
  set base snr_[string trim [regsub -all {[^A-Za-z0-9]+} [dict get $gate name] _] _]
  set flops [lmap name [dict get $gate flops] { $block findInst $name }]
  set items [lmap flop $flops { list [$flop findITerm CLK] {*}[centre $flop] }]
  lassign [items_centre $items] gate_x gate_y
  place_at $inst $gate_x $gate_y

  # Build the tree from the flops up
  set level 0
  while {$level == 0 || [llength $items] > $leaf_fanout} {
    set master_name [expr {$level == 0 ? $gate_leaf_buffer : $gate_upper_buffer}]
    set next {}
    set index 0
    foreach group [point_groups $items $leaf_fanout] {
      set name ${base}_clock_${level}_$index
      set buffer [odb::dbInst_create $block [$db findMaster $master_name] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      lassign [items_centre $group] x y
      place_at $buffer $x $y
      lappend added [list $name $master_name clock_tree_buffer]
      lappend changed_nets $net
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts "snr scan clock reset: [dict get $gate name] level $level, $index $master_name buffers"
    set items $next
    incr level
  }
  # Drive the top of the tree through one buffer beside the gate
  # The gate's own output is weak: loaded with the top level's buffers and
  # their wires, it took 0.6 ns against 0.3 ns for release 2.0's gates, whose
  # trees start with one root buffer beside them.
  set name ${base}_clock_root
  set buffer [odb::dbInst_create $block [$db findMaster $gate_upper_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach item $items {
    [lindex $item 0] connect $net
  }
  place_at $buffer $gate_x $gate_y
  lappend added [list $name $gate_upper_buffer clock_tree_buffer]
  lappend changed_nets $net
  set gclk [[$inst findITerm GCLK] getNet]
  [$buffer findITerm A] connect $gclk
  lappend changed_nets $gclk

  # Hang the gate on the nearest tier buffer of its clock with room
  set port [dict get $gate clock]
  set tiers {}
  foreach candidate [$block getInsts] {
    if {[regexp "^${port}_tier_(east|west)_\[0-9\]+\$" [$candidate getName]]} {
      lappend tiers [[$candidate findITerm X] getNet]
    }
  }
  set tier [nearest_leaf $inst $tiers]
  if {[llength $tier] == 0} {
    error "snr scan clock reset: no tier buffer of $port has room for [dict get $gate name]"
  }
  lassign $tier tier_net tier_distance
  join_net [$inst findITerm CLK] $tier_net
  lappend changed_nets $tier_net

  # Take the test enable from the scan enable tree, with the flops below
  dict lappend tree_pins [list SCE scan_en] [$inst findITerm SCE]
  dict set new_gates [$inst getName] [list $inst $level [[net_driver $tier_net] getName]]
  puts [format "snr scan clock reset: gate %s at %.1f %.1f for %d flops, %d levels, on %s (%.1f um)" \
    [$inst getName] [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}] [llength $flops] $level \
    [[net_driver $tier_net] getName] $tier_distance]
}

# Join new pins to a tree at the depth of the old pins they share it with
# A pin takes the nearest net of that depth with room within reach. The
# others are grouped by 8 in bands, and each group gets a buffer of its own
# at its centre, a copy of the nearest driver of that depth, which then joins
# the level above in the same way, with twice the reach. So every new pin
# ends at the depth of its old neighbours, and the tree keeps one depth.
proc attach_pins {pins nets kind level} {
  set reach [expr {$::tree_reach * (1 << $level)}]
  set orphans {}
  foreach iterm $pins {
    set leaf [nearest_leaf [$iterm getInst] $nets]
    if {[llength $leaf] && [lindex $leaf 1] <= $reach} {
      join_net $iterm [lindex $leaf 0]
      lappend ::changed_nets [lindex $leaf 0]
    } else {
      lappend orphans $iterm
    }
  }
  if {[llength $orphans] == 0} {
    return
  }

  # Find the level above and the buffers to copy
  # Only buffers count, so that no copy can invert the tree.
  set drivers {}
  set parents {}
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    lappend drivers $driver
    set parent [[$driver findITerm A] getNet]
    if {$parent ne "NULL" && $parent ni $parents} {
      lappend parents $parent
    }
  }
  if {[llength $parents] == 0} {
    error "snr scan clock reset: no $kind net above level $level has room for [[[lindex $orphans 0] getInst] getName]"
  }

  # Give each group of the others a buffer of its own
  set block [ord::get_db_block]
  set inputs {}
  foreach group [point_groups [lmap iterm $orphans { list $iterm {*}[centre [$iterm getInst]] }] $::leaf_fanout] {
    lassign [items_centre $group] x y
    set model ""
    set model_distance 1e18
    foreach driver $drivers {
      lassign [centre $driver] driver_x driver_y
      set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$length < $model_distance} {
        set model $driver
        set model_distance $length
      }
    }
    set name snr_${kind}_${level}_[llength $::added]
    set buffer [odb::dbInst_create $block [$model getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach item $group {
      join_net [lindex $item 0] $net
    }
    if {[$model isDoNotTouch]} {
      $buffer setDoNotTouch 1
      $net setDoNotTouch 1
    }
    if {[[[$model findITerm X] getNet] getSigType] eq "CLOCK"} {
      $net setSigType CLOCK
    }
    place_at $buffer $x $y
    lappend ::added [list $name [[$model getMaster] getName] ${kind}_buffer]
    lappend ::changed_nets $net
    lappend inputs [$buffer findITerm A]
  }
  puts "snr scan clock reset: $kind level $level, [expr {[llength $pins] - [llength $orphans]}] pins joined old nets, [llength $inputs] new buffers"
  attach_pins $inputs $parents $kind [expr {$level + 1}]
}

# Sort the new pins by the tree they join
foreach flop [dict get $cones flops] {
  set name [dict get $flop name]
  set inst [$block findInst $name]
  set clock [dict get $flop CLK]
  if {[dict exists $clock peers]} {
    dict lappend tree_pins [list CLK [dict get $clock peers]] [$inst findITerm CLK]
  } elseif {![dict exists $clock gate]} {
    error "snr scan clock reset: $name has no clock"
  }
  set reset [dict get $flop RESET_B]
  if {[dict exists $reset constant]} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] snr_tie_reset_[llength $added]]
    set reset_net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm L_HI] connect $reset_net
    [$inst findITerm RESET_B] connect $reset_net
    place_at $tie {*}[centre $inst]
    lappend added [list [$tie getName] sg13g2_tiehi tie]
  } else {
    dict lappend tree_pins [list RESET_B [dict get $reset peers]] [$inst findITerm RESET_B]
  }
  if {![string match *sync_stage1* $name]} {
    dict lappend tree_pins [list SCE scan_en] [$inst findITerm SCE]
  }
}

# Take the resets that the copied logic reads from their trees
foreach term [dict get $cones reset_terms] {
  set net [$block findNet snr_reset_term_[dict get $term index]]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    dict lappend tree_pins [list RESET_B [dict get $term peers]] $iterm
  }
  odb::dbNet_destroy $net
}

# Join the clock, reset and scan enable trees
dict for {key pins} $tree_pins {
  lassign $key pin peers
  switch $pin {
    CLK { set kind clock }
    RESET_B { set kind reset }
    SCE { set kind scan_enable }
  }
  set nets [expr {$pin eq "SCE" ? $scan_enable_nets : [pin_nets $peers $pin]}]
  attach_pins $pins $nets $kind 0
}

# Report each new flop's leaves
set scan_flops {}
foreach flop [dict get $cones flops] {
  set name [dict get $flop name]
  set inst [$block findInst $name]
  set line "$name in [clock_port [[$inst findITerm CLK] getNet]]"
  foreach pin {CLK RESET_B SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    append line [format ", %s %s (%.1f um)" $pin [$net getName] [expr {$driver eq "" ? 0.0 : [distance $inst $driver]}]]
  }
  if {[string match *sync_stage1* $name]} {
    puts "snr scan clock reset: $line, off the chains"
  } else {
    dict lappend scan_flops [clock_port [[$inst findITerm CLK] getNet]] $inst
    puts "snr scan clock reset: $line"
  }
}

# Take the new flops into the chains of their clock
# Each chain of the clock takes its share of the new flops so that the
# chains stay as even as release 2.0 stitched them: the flops go one at a
# time to the shortest chain. Ordered by x, they are cut into the shares of
# the chains in the order of the chains' mean x, since the chains run in
# bands of x. Each share is strung from the chain flop nearest its centre,
# nearest neighbour first, and the chain goes on after its last flop.
set chain_ports {}
set chain_x {}
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains_before $chain]
  dict lappend chain_ports [clock_port [[[lindex $flops 0] findITerm CLK] getNet]] $chain
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex [centre $flop] 0]}]
  }
  dict set chain_x $chain [expr {$sum / [llength $flops]}]
}
dict for {port flops} $scan_flops {
  if {![dict exists $chain_ports $port]} {
    error "snr scan clock reset: no chain runs in $port for [[lindex $flops 0] getName]"
  }
  set chains [lsort -command {apply {{a b} {
    expr {[dict get $::chain_x $a] < [dict get $::chain_x $b] ? -1 : 1}
  }}} [dict get $chain_ports $port]]
  set shares {}
  foreach chain $chains {
    dict set shares $chain 0
  }
  foreach flop $flops {
    set shortest [lindex $chains 0]
    foreach chain $chains {
      if {[lindex $lengths_before $chain] + [dict get $shares $chain]
          < [lindex $lengths_before $shortest] + [dict get $shares $shortest]} {
        set shortest $chain
      }
    }
    dict incr shares $shortest
  }
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] < [lindex [centre $b] 0] ? -1 : 1}
  }}} $flops]
  set start 0
  foreach chain $chains {
    set share [dict get $shares $chain]
    if {$share == 0} {
      continue
    }
    set group [lrange $ordered $start [expr {$start + $share - 1}]]
    incr start $share
    set items [lmap flop $group { list $flop {*}[centre $flop] }]
    lassign [items_centre $items] group_x group_y
    set nearest ""
    set nearest_distance 1e18
    foreach flop [lindex $chains_before $chain] {
      lassign [centre $flop] x y
      set length [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$length < $nearest_distance} {
        set nearest $flop
        set nearest_distance $length
      }
    }

    # String the share nearest neighbour first
    set path {}
    set current $nearest
    set left $group
    while {[llength $left]} {
      set best_index 0
      set best_distance 1e18
      set index 0
      foreach flop $left {
        set length [distance $current $flop]
        if {$length < $best_distance} {
          set best_index $index
          set best_distance $length
        }
        incr index
      }
      set current [lindex $left $best_index]
      lappend path $current
      set left [lreplace $left $best_index $best_index]
    }

    # Splice the string in after the nearest chain flop
    set successor [scan_successor [[$nearest findITerm Q] getNet]]
    if {$successor eq ""} {
      error "snr scan clock reset: no scan successor after [$nearest getName]"
    }
    set scan_net [$successor getNet]
    set kept [$scan_net isDoNotTouch]
    $scan_net setDoNotTouch 0
    $successor disconnect
    $scan_net setDoNotTouch $kept
    set previous $scan_net
    foreach flop $path {
      join_net [$flop findITerm SCD] $previous
      set previous [[$flop findITerm Q] getNet]
      lappend changed_nets $previous
    }
    join_net $successor $previous
    lappend changed_nets $scan_net
    puts [format "snr scan clock reset: chain %d takes %d new flops after %s, %.1f um from their centre" \
      $chain $share [$nearest getName] [expr {$nearest_distance / $dbu}]]
  }
}

# Legalize what was added, with every other cell locked
proc legalize_added {} {
  set block [ord::get_db_block]
  set added_names [lmap entry $::added { lindex $entry 0 }]
  foreach entry $::added_before {
    lappend added_names [lindex $entry 0]
  }
  set start_status {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $added_names} {
      dict set start_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
}

# The new gates were placed with the patch's cells, so they move here too.
set added_before [lmap name [dict keys $new_gates] { list $name }]
legalize_added

# Level the new gates' branches
# Each new gate's mean arrival at the slow corner must lie within the flow's
# tolerance of the latest branch of its clock, measured before the first
# round, as release 2.0's levelling has it. A branch that starts early gets a
# delay buffer ahead of its gate, round by round.
set ::clock_tree_built 1
read_sdc constraints/demod_func.sdc
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
estimate_parasitics -placement
set quadrant_taps {clk_core_tap_southwest clk_core_tap_northwest clk_core_tap_southeast clk_core_tap_northeast}

proc branch_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[$driver getName] in $::quadrant_taps || [string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc branch_means {} {
  set block [ord::get_db_block]
  set sums {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set branch [branch_of [$iterm getNet]]
    if {$branch eq ""} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {[regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      dict lappend sums [$branch getName] [expr {($early + $late) / 2.0}]
    }
  }
  set means {}
  dict for {name values} $sums {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

set means [branch_means]
set latest 0.0
dict for {name mean} $means {
  if {![dict exists $new_gates $name]} {
    set latest [expr {max($latest, $mean)}]
  }
}
puts [format "snr scan clock reset: latest clk_core branch before levelling %.3f ns" $latest]
set delays {}
for {set round 0} {$round < $branch_rounds} {incr round} {
  set early {}
  dict for {name value} $new_gates {
    if {![dict exists $means $name]} {
      error "snr scan clock reset: no arrival at the flops of new gate $name"
    }
    set mean [dict get $means $name]
    puts [format "snr scan clock reset: round %d branch %s mean %.3f ns" $round $name $mean]
    if {$mean < $latest - $branch_tolerance} {
      lappend early $name
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach name $early {
    set clock_net [[[$block findInst $name] findITerm CLK] getNet]
    set kept [$clock_net isDoNotTouch]
    $clock_net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $branch_delay_cell -load_pins [get_pins $name/CLK] \
      -buffer_name snr_branch_delay -net_name snr_branch_delay_net]
    $clock_net setDoNotTouch $kept
    set_dont_touch $buffer
    set inst [$block findInst [get_full_name $buffer]]
    lappend added [list [$inst getName] $branch_delay_cell clock_delay]
    lappend changed_nets [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
    dict lappend delays $name [$inst getName]
  }
  estimate_parasitics -placement
  set means [branch_means]
}
dict for {name value} $new_gates {
  set mean [dict get $means $name]
  set count [expr {[dict exists $delays $name] ? [llength [dict get $delays $name]] : 0}]
  puts [format "snr scan clock reset: gate %s ends %.3f ns against the latest %.3f ns, %d delay buffers" \
    $name $mean $latest $count]
  if {$mean > $latest + $branch_tolerance} {
    puts [format "snr scan clock reset: gate %s ends %.3f ns after the latest old branch" $name [expr {$mean - $latest}]]
  }
}
legalize_added

# Report the chains
set lengths [chain_lengths]
puts "snr scan clock reset: chain lengths after $lengths"
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "snr scan clock reset: longest chain %d flops, %.2f us a load at 40 ns" $longest [expr {$longest * 0.040}]]

source flow/supplies.tcl

# Write the lists
set list_file [open $eco_out/scan_clock_reset_cells.tsv w]
puts $list_file "# Cells added to the clock, reset and scan nets, written by snr/scan_clock_reset.tcl"
foreach entry $added {
  puts $list_file "added\t[join $entry \t]"
}
close $list_file
set net_file [open $eco_out/scan_clock_reset_nets.txt w]
puts $net_file [join [lsort -unique [lmap net $changed_nets { $net getName }]] \n]
close $net_file
set chain_file [open $eco_out/chains.tsv w]
puts $chain_file "# Chain lengths before and after the ECO, written by snr/scan_clock_reset.tcl"
for {set chain 0} {$chain < 8} {incr chain} {
  puts $chain_file "$chain\t[lindex $lengths_before $chain]\t[lindex $lengths $chain]"
}
close $chain_file

write_db $eco_out/eco_3_scan_clock_reset.odb
write_def $eco_out/eco_3_scan_clock_reset.def
write_verilog $eco_out/eco_3_scan_clock_reset.v
puts "snr scan clock reset: saved $eco_out/eco_3_scan_clock_reset.odb"
