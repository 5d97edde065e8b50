# Clock and reset trees

source flow/corners.tcl
read_db $flow_out/5_detail_place.odb
read_sdc $::env(FUNC_SDC)
source flow/wire_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back through buffers to its port
# A net behind a clock gate traces to the gate, so that an SRAM never joins
# a gated branch.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc is_register {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own that arrives
# about 0.4 ns before the registers. Each pin joins a leaf of the register
# tree near it once the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    lappend sram_clocks [list $inst $pin [clock_root $net]]
    $iterm disconnect
  }
}

# Build the clk_core trunk
# Two buffers carry clk_core from the corner pin to a tap at the core centre,
# which drives an H of taps: one at each half and one in each quadrant. The
# trunk is placed here and kept out of the tree builder's hands.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set west_x [expr {([$core xMin] * 3 + [$core xMax]) / 4}]
set east_x [expr {([$core xMin] + [$core xMax] * 3) / 4}]
set south_y [expr {([$core yMin] * 3 + [$core yMax]) / 4}]
set north_y [expr {([$core yMin] + [$core yMax] * 3) / 4}]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

proc trunk_buffer {name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

set root [[$block findBTerm clk_core] getNet]
set sinks [lmap iterm [$root getITerms] { list $iterm [[$iterm getInst] getLocation] }]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$core yMin]
set net [trunk_buffer clk_core_trunk_0 $root $pin_x $pin_y]
set net [trunk_buffer clk_core_trunk_1 $net [expr {($pin_x + $centre_x) / 2}] [expr {($pin_y + $centre_y) / 2}]]
set centre_net [trunk_buffer clk_core_tap_centre $net $centre_x $centre_y]
set half_nets [dict create \
  west [trunk_buffer clk_core_tap_west $centre_net $west_x $centre_y] \
  east [trunk_buffer clk_core_tap_east $centre_net $east_x $centre_y]]
set tap_nets [dict create \
  southwest [trunk_buffer clk_core_tap_southwest [dict get $half_nets west] $west_x $south_y] \
  northwest [trunk_buffer clk_core_tap_northwest [dict get $half_nets west] $west_x $north_y] \
  southeast [trunk_buffer clk_core_tap_southeast [dict get $half_nets east] $east_x $south_y] \
  northeast [trunk_buffer clk_core_tap_northeast [dict get $half_nets east] $east_x $north_y]]

# Move each sink to the tap of its quadrant
# Clock gates hang on the half taps, one level up, so that the trees behind
# them start level with the quadrant trees. A half tap drives its two
# quadrant taps and at most six gates within the fanout limit of 8. A half
# with more gates gets a tier: a buffer ahead of each quadrant tap, and a
# buffer for each group of up to 8 nearby gates.
proc is_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Centre of the flops that a gate clocks
# The placer leaves out nets as large as a gated bank's clock, so a gate
# may stand far from its flops.
proc gated_centre {gate} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "clock tree: gate [$gate getName] clocks nothing"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set clock_fanout_limit 8
set gate_limit [expr {$clock_fanout_limit - 2}]
set side_gates {}
foreach sink $sinks {
  lassign $sink iterm location
  if {[is_gate [$iterm getInst]]} {
    dict lappend side_gates [expr {[lindex [gated_centre [$iterm getInst]] 0] < $centre_x ? "west" : "east"}] $iterm
  }
}
set tiered {}
dict for {side gates} $side_gates {
  if {[llength $gates] > $gate_limit} {
    lappend tiered $side
  }
}

# Place each gate of a tiered half at its flops' centre
# The two gates of release 1.1 keep the placer's places.
set gate_moves {}
foreach side $tiered {
  foreach iterm [dict get $side_gates $side] {
    set gate [$iterm getInst]
    lassign [gated_centre $gate] x y
    set box [$gate getBBox]
    lappend gate_moves [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
  }
}
if {[llength $gate_moves]} {
  puts [format "clock tree: %d gates moved to their flops' centres, by up to %.0f um" \
    [llength $gate_moves] [tcl::mathfunc::max {*}$gate_moves]]
}

set moved {}
set tier_gates {}
foreach sink $sinks {
  lassign $sink iterm location
  lassign $location x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  $iterm disconnect
  if {[is_gate [$iterm getInst]]} {
    if {[llength $tiered]} {
      set side [expr {[lindex [gated_centre [$iterm getInst]] 0] < $centre_x ? "west" : "east"}]
    }
    if {$side in $tiered} {
      dict lappend tier_gates $side $iterm
    } else {
      $iterm connect [dict get $half_nets $side]
    }
    dict incr moved "$side half"
    continue
  }
  set quadrant [expr {$y < $centre_y ? "south" : "north"}]$side
  $iterm connect [dict get $tap_nets $quadrant]
  dict incr moved $quadrant
}
dict for {quadrant count} $moved {
  puts "clock tree: clk_core $quadrant tap takes $count sinks"
}

# Split gate pins into compact groups of at most the fanout limit
# Each cut runs across the wider side of the group's box.
proc pin_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set groups [expr {([llength $iterms] + $size - 1) / $size}]
  set first [expr {(($groups / 2) * [llength $iterms] + $groups - 1) / $groups}]
  set first [expr {min($first, ($groups / 2) * $size)}]
  return [concat [pin_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [pin_groups [lrange $sorted $first end] $size]]
}

proc pins_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Build the tier of each crowded half
# The buffer ahead of a quadrant tap stands halfway to it, and a gate
# group's buffer at its gates' centre, so that both drive about as much
# wire.
set tier_names {}
dict for {side gates} $tier_gates {
  set half_net [dict get $half_nets $side]
  foreach quadrant [list south$side north$side] {
    set tap [$block findInst clk_core_tap_$quadrant]
    set input [$tap findITerm A]
    lassign [$tap getLocation] tap_x tap_y
    set tap_x_half [expr {$side eq "west" ? $west_x : $east_x}]
    $input disconnect
    set net [trunk_buffer clk_core_tier_$quadrant $half_net $tap_x_half [expr {($centre_y + $tap_y) / 2}]]
    $input connect $net
    lappend tier_names clk_core_tier_$quadrant
  }
  set index 0
  foreach group [pin_groups $gates $clock_fanout_limit] {
    lassign [pins_centre $group] x y
    set net [trunk_buffer clk_core_tier_${side}_$index $half_net $x $y]
    foreach iterm $group {
      $iterm connect $net
    }
    lappend tier_names clk_core_tier_${side}_$index
    incr index
  }
  puts "clock tree: clk_core $side half drives [llength $gates] gates through $index tier buffers"
}

# Give each other domain with gates a tap for its free sinks
# The tap stands at its sinks' centre and starts level with the gates,
# which hang on the port net, or on a tier as above when there are more
# than seven.
set domain_taps {}
foreach port {clk_cfg clk_adc clk_fec} {
  set root [[$block findBTerm $port] getNet]
  set gates {}
  set free {}
  foreach iterm [$root getITerms] {
    if {[is_gate [$iterm getInst]]} {
      lappend gates $iterm
    } else {
      lappend free $iterm
    }
  }
  if {[llength $gates] == 0} {
    continue
  }
  foreach iterm $gates {
    set gate [$iterm getInst]
    lassign [gated_centre $gate] gate_x gate_y
    $gate setLocation [expr {$gate_x - [[$gate getMaster] getWidth] / 2}] [expr {$gate_y - [[$gate getMaster] getHeight] / 2}]
  }
  foreach iterm $free {
    $iterm disconnect
  }
  lassign [pins_centre $free] x y
  if {[llength $gates] + 1 <= $clock_fanout_limit} {
    set tap_net [trunk_buffer ${port}_tap $root $x $y]
  } else {
    foreach iterm $gates {
      $iterm disconnect
    }
    set tap_x [expr {([lindex [pins_centre $gates] 0] + $x) / 2}]
    set tier_net [trunk_buffer ${port}_tier_free $root $tap_x $y]
    set tap_net [trunk_buffer ${port}_tap $tier_net $x $y]
    set index 0
    foreach group [pin_groups $gates $clock_fanout_limit] {
      lassign [pins_centre $group] group_x group_y
      set net [trunk_buffer ${port}_tier_$index $root $group_x $group_y]
      foreach iterm $group {
        $iterm connect $net
      }
      incr index
    }
  }
  foreach iterm $free {
    $iterm connect $tap_net
  }
  dict set domain_taps $port ${port}_tap
  puts "clock tree: $port tap takes [llength $free] sinks beside [llength $gates] gates"
}
detailed_placement

# Build the leaf trees
# IHP's fanout limit of 8 binds the leaves too, so clusters hold 8 sinks.
# Only the listed nets get a tree: the quadrant taps, the nets behind the
# clock gates and the other clocks' roots. Each tree is built at its own
# depth, and the branches are levelled afterwards.
set tree_nets [lmap net [dict values $tap_nets] { $net getName }]
foreach gate [get_cells -hierarchical *_gate.u_cell] {
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}
foreach port {clk_cfg clk_adc clk_fec} {
  if {[dict exists $domain_taps $port]} {
    lappend tree_nets [dict get $domain_taps $port]_net
  } else {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
  }
}
set_cts_config -sink_clustering_size $cts_cluster_size \
  -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -no_tree_balance

# Give each SRAM clock pin a leaf buffer of its own
# A port that is read joins the branch of most of its capture flops, since
# the reads have the least setup slack of the block, and a port that is only
# written joins the branch of most of its launch flops. The buffer is placed
# beside the pin and hangs on the net with room nearest to it among that
# branch's nets at the depth of those flops' leaf parents. Branches with
# equal votes compete on distance. A leaf of the next quadrant can lie
# nearer, but the read then shares its clock path with the flops only down
# to the half tap, and loses a tenth of a nanosecond or more to skew.
set quadrant_tap_names [lmap quadrant [dict keys $tap_nets] { string cat clk_core_tap_ $quadrant }]

proc clock_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $depth]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver getName] in $::quadrant_tap_names || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
      return [list [$driver getName] $depth]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc leaf_parent {register} {
  set leaf [[$register findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    return ""
  }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index the nets that drive register leaves
set parents {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set parent [leaf_parent $inst]
  if {$parent eq "" || [dict exists $parents [$parent getName]]} {
    continue
  }
  set loads 0
  set points {}
  set master ""
  foreach iterm [$parent getITerms] {
    lappend points [centre [$iterm getInst]]
    if {![$iterm isOutputSignal]} {
      incr loads
      set master [[$iterm getInst] getMaster]
    }
  }
  lassign [clock_branch $parent] branch depth
  dict set parents [$parent getName] [dict create net $parent root [clock_root $parent] \
    branch $branch depth $depth loads $loads points $points master $master]
}

set fanout_limit 8
set index 0
foreach entry $sram_clocks {
  lassign $entry inst pin port
  set side [string index $pin 0]
  set macro [$inst getName]

  # Find the flops that capture the port's read data and drive its inputs
  set outputs {}
  set inputs {}
  foreach macro_pin [get_pins $macro/${side}_*] {
    set direction [get_property $macro_pin direction]
    if {$direction eq "output"} {
      lappend outputs $macro_pin
    } elseif {$direction eq "input" && [get_full_name $macro_pin] ne "$macro/$pin"} {
      lappend inputs $macro_pin
    }
  }
  set flops {}
  foreach {role pins} [list capture [get_fanout -from $outputs -endpoints_only -flat] \
                            launch [get_fanin -to $inputs -startpoints_only -flat]] {
    foreach flop_pin $pins {
      set cell [get_cells -quiet -of_objects $flop_pin]
      if {$cell eq ""} {
        continue
      }
      set flop [$block findInst [get_full_name $cell]]
      if {$flop eq "NULL" || ![is_register $flop] || [dict exists $flops [$flop getName]]} {
        continue
      }
      set parent [leaf_parent $flop]
      if {$parent eq "" || [dict get $parents [$parent getName] root] ne $port} {
        continue
      }
      dict set flops [$flop getName] [list $flop $role [$parent getName]]
    }
  }
  if {[dict size $flops] == 0} {
    error "clock tree: no flop of $port captures from or launches into $macro/$pin"
  }

  # Let the capture flops vote where the port is read, else the launch flops
  set role launch
  dict for {name flop} $flops {
    if {[lindex $flop 1] eq "capture"} {
      set role capture
    }
  }
  set votes {}
  set depths {}
  dict for {name flop} $flops {
    lassign $flop flop flop_role parent
    if {$flop_role eq $role} {
      set branch [dict get $parents $parent branch]
      dict incr votes $branch
      dict incr depths [list $branch [dict get $parents $parent depth]]
    }
  }

  # Take the leading branches, each at the depth of most of its voters' leaf parents
  set most [tcl::mathfunc::max {*}[dict values $votes]]
  set levels {}
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $depths] {
    lassign $key branch depth
    if {[dict get $votes $branch] == $most && ![dict exists $levels $branch]} {
      dict set levels $branch $depth
    }
  }

  # Pick the net of those branches and depths with room nearest to the pin
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  dict for {name parent} $parents {
    set branch [dict get $parent branch]
    if {![dict exists $levels $branch] || [dict get $parent depth] != [dict get $levels $branch]
        || [dict get $parent loads] >= $fanout_limit} {
      continue
    }
    foreach point [dict get $parent points] {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "clock tree: no net of [join [dict keys $levels] { or }] has room for a buffer to $macro/$pin"
  }

  # Insert the buffer beside the pin
  set parent [dict get $parents $best]
  set buffer [odb::dbInst_create $block [dict get $parent master] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [dict get $parent net]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  dict set parents $best loads [expr {[dict get $parent loads] + 1}]
  set branch [dict get $parent branch]
  puts [format "clock tree: %s/%s joins %s on %s at depth %d, with %d of %d %s flops, %.0f um away" \
    $macro $pin $best $branch [dict get $parent depth] [dict get $votes $branch] \
    [tcl::mathop::+ {*}[dict values $votes]] $role [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement

# Time the built tree
# Port budgets follow the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner slow

# Level the quadrant, tap and gated branches of each domain
# The tree builder balances each listed net on its own, so the branches end
# at different depths. A branch whose mean arrival lies more than the
# tolerance before the latest one of its domain gets a buffer ahead of its
# tap or gate, round by round. The tolerance is set near one buffer's delay,
# because a tighter one makes the branches overtake each other and the whole
# tree creep later.
set quadrant_taps [concat {clk_core_tap_southwest clk_core_tap_northwest clk_core_tap_southeast clk_core_tap_northeast} \
  [dict values $domain_taps]]

proc branch_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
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
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    set branch [branch_of [$iterm getNet]]
    if {$branch eq ""} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {[regexp {\((clk_\w+) \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} {
      dict lappend sums [list $clock [$branch getName]] [expr {($early + $late) / 2.0}]
    }
  }
  set means {}
  dict for {key values} $sums {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Lift the latest gates of a tiered half onto the half tap
# A gate whose flops spread over a large area ends a level or two deeper
# than the quadrant trees. While a half tap has room under the fanout limit,
# its latest gate that ends more than the tolerance after every quadrant tap
# leaves its tier buffer and hangs on the half tap itself, one buffer
# earlier.
if {[llength $tiered]} {
  set means [branch_means]
  set quadrant_latest 0.0
  dict for {key mean} $means {
    if {[string match clk_core_tap_* [lindex $key 1]]} {
      set quadrant_latest [expr {max($quadrant_latest, $mean)}]
    }
  }
  foreach side $tiered {
    set half_net [dict get $half_nets $side]
    set late {}
    dict for {key mean} $means {
      lassign $key clock name
      set gate [$block findInst $name]
      if {$clock ne "clk_core" || ![is_gate $gate] || $mean <= $quadrant_latest + $branch_tolerance} {
        continue
      }
      set driver [net_driver_inst [[$gate findITerm CLK] getNet]]
      if {$driver ne "" && [string match clk_core_tier_${side}_* [$driver getName]]} {
        lappend late [list $mean $gate $driver]
      }
    }
    foreach entry [lsort -real -decreasing -index 0 $late] {
      lassign $entry mean gate tier
      if {[llength [$half_net getITerms]] - 1 >= $clock_fanout_limit} {
        break
      }
      set input [$gate findITerm CLK]
      $input disconnect
      $input connect $half_net
      puts [format "clock tree: %s ends %.3f ns, after the quadrant taps' %.3f ns, and moves up to the %s half tap" \
        [$gate getName] $mean $quadrant_latest $side]
      if {[llength [[[$tier findITerm X] getNet] getITerms]] == 1} {
        set net [[$tier findITerm X] getNet]
        odb::dbInst_destroy $tier
        odb::dbNet_destroy $net
      }
    }
  }
  estimate_parasitics -placement
}

# Each domain's target is its latest branch before the first round, so that
# a branch that overshoots by a little moves no target.
set latest {}
for {set round 0} {$round < $branch_rounds} {incr round} {
  set means [branch_means]
  if {$round == 0} {
    dict for {key mean} $means {
      set clock [lindex $key 0]
      if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
        dict set latest $clock $mean
      }
    }
  }
  set early {}
  dict for {key mean} $means {
    lassign $key clock name
    puts [format "clock tree: round %d branch %s mean %.3f ns" $round $name $mean]
    if {$mean < [dict get $latest $clock] - $branch_tolerance} {
      lappend early $key
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach key $early {
    lassign $key clock name
    set pin [get_pins $name/[expr {$name in $quadrant_taps ? "A" : "CLK"}]]
    set buffer [insert_buffer -buffer_cell $branch_delay_cell -load_pins $pin \
      -buffer_name ${clock}_branch_delay -net_name ${clock}_branch_delay_net]
    set_dont_touch $buffer
  }
  estimate_parasitics -placement
}

# Keep the trunk and taps from later repair
foreach inst [$block getInsts] {
  if {[string match clk_core_t* [$inst getName]] || [regexp {^clk_\w+_t(ap|ier)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Delay the clk_cfg root to clk_core's mean insertion
# Every path between the two clocks is timed as synchronous, so their mean
# insertions must lie within 0.3 ns of each other. Buffers go in at the
# port one at a time until clk_cfg is no longer early by more than half a
# buffer's delay. Routing makes clk_cfg end about 0.1 ns later than this
# estimate, so more than half the limit late already stops the flow.
set core_mean [mean_clock_arrival clk_core slow]
set cfg_mean [mean_clock_arrival clk_cfg slow]
puts [format "clock tree: mean insertion clk_core %.3f ns, clk_cfg %.3f ns" $core_mean $cfg_mean]
set pin_box [[$block findBTerm clk_cfg] getBBox]
set pin_location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu + 5.0}]]
for {set delay 0} {$cfg_mean < $core_mean - $cfg_root_tolerance} {incr delay} {
  if {$delay >= 16} {
    error "clock tree: clk_cfg still [format %.3f [expr {$core_mean - $cfg_mean}]] ns early after $delay delay buffers"
  }
  set root_net [[[$block findBTerm clk_cfg] getNet] getName]
  set buffer [insert_buffer -buffer_cell $cfg_delay_cell -net $root_net -location $pin_location \
    -buffer_name clk_cfg_delay -net_name clk_cfg_delay_net]
  set_dont_touch $buffer
  estimate_parasitics -placement
  set cfg_mean [mean_clock_arrival clk_cfg slow]
  puts [format "clock tree: clk_cfg mean insertion %.3f ns after %d delay buffers" $cfg_mean [expr {$delay + 1}]]
}
if {$cfg_mean > $core_mean + $cfg_root_limit} {
  error [format "clock tree: clk_cfg ends %.3f ns after clk_core, which no root delay can mend" [expr {$cfg_mean - $core_mean}]]
}

# Repair setup, then hold at both corners
# The hold margin is set by the SRAM inputs, whose hold slack falls by about
# 0.06 ns from this estimate to the extracted layout.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
source flow/supplies.tcl

# Report the tree
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1 -corner fast
report_checks -path_delay min -format end -group_path_count 1 -corner slow
puts [format "clock tree: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $flow_out/6_clock_tree.odb
write_def $flow_out/6_clock_tree.def
puts "clock tree: saved $flow_out/6_clock_tree.odb"
