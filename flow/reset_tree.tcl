# Reset trees

source flow/libraries.tcl
source flow/reset_roots.tcl
read_db $flow_out/4_scan_stitch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split points into compact groups of at most the given size
# Each cut runs across the wider side of the points' box, and the two halves
# get as many groups as their share of the points needs.
proc cluster_points {points size} {
  set count [llength $points]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set first_groups [expr {$groups / 2}]
  set first_count [expr {round(double($count) * $first_groups / $groups)}]
  set first_count [expr {min($first_count, $first_groups * $size)}]
  set first_count [expr {max($first_count, $count - ($groups - $first_groups) * $size)}]
  return [concat \
    [cluster_points [lrange $sorted 0 [expr {$first_count - 1}]] $size] \
    [cluster_points [lrange $sorted $first_count end] $size]]
}

# Group the flops around seeds taken from the outside in
# Each seed takes its nearest free flops within the radius, up to the given
# size, so that flops far from the rest form small groups of their own
# instead of stretching a full one.
proc cluster_leaves {points size radius} {
  lassign [group_centre $points] centre_x centre_y
  set order [lsort -real -decreasing -index 3 [lmap point $points {
    lassign $point iterm x y
    list $iterm $x $y [expr {hypot($x - $centre_x, $y - $centre_y)}]
  }]]
  set free [dict create]
  foreach point $order {
    dict set free [lindex $point 0] $point
  }
  set groups {}
  foreach seed $order {
    if {![dict exists $free [lindex $seed 0]]} {
      continue
    }
    lassign $seed seed_iterm seed_x seed_y
    set near {}
    dict for {iterm point} $free {
      set distance [expr {abs([lindex $point 1] - $seed_x) + abs([lindex $point 2] - $seed_y)}]
      if {$distance <= $radius} {
        lappend near [list $distance $point]
      }
    }
    set group {}
    foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {$size - 1}]] {
      set point [lindex $entry 1]
      lappend group [lrange $point 0 2]
      dict unset free [lindex $point 0]
    }
    lappend groups $group
  }
  return $groups
}

# Centre of a group of points
proc group_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $group {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  return [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
}

# Create a placed buffer driving a new net
proc tree_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Follow a net back through buffers to the net that they repeat
proc net_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Build each domain's tree
# The flops are clustered by placement in groups of at most the fanout limit,
# with a buffer at each group's centre. The buffers are clustered again level
# by level until one group is left, whose buffer is the root. The root stands
# beside the synchronizer and its multiplexer, which move to the centroid of
# the domain's flops. Every flop so lies at the same depth. The tree's nets
# and buffers are kept from repair, whose area recovery would otherwise size
# the leaves down to sg13g2_buf_1 and slow their edges to 0.6 ns.
foreach root [reset_roots] {
  lassign $root prefix stage1 stage2 mux root_net copies
  set name [string map {. _} $prefix]
  unset_dont_touch [get_nets [$root_net getName]]

  # Take out the copies of the test mode multiplexer
  # Synthesis may copy it for a few loads of logic, such as a clock gate's
  # enable. A copy selects the same two signals, so its loads join the root
  # net as the logic loads of the other domains do.
  foreach copy $copies {
    foreach pin {S A1} {
      if {[net_source [[$copy findITerm $pin] getNet]] ne [net_source [[$mux findITerm $pin] getNet]]} {
        error "reset tree: [$copy getName] takes another $pin than [$mux getName]"
      }
    }
    set output [[$copy findITerm X] getNet]
    foreach load [$output getITerms] {
      if {![$load isOutputSignal]} {
        $load disconnect
        $load connect $root_net
      }
    }
    puts "reset tree: $prefix loses multiplexer copy [$copy getName]"
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $output
  }

  # Take out the buffers that synthesis put on the root net
  # Synthesis buffers a root whose reset also feeds clock gate enables. Their
  # loads join the root net, so that the tree holds every pin at one depth.
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$root_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      foreach load [$output getITerms] {
        if {![$load isOutputSignal]} {
          $load disconnect
          $load connect $root_net
        }
      }
      puts "reset tree: $prefix loses synthesis buffer [$inst getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set found 1
      break
    }
  }

  set points {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set sink_count [llength $points]
  lassign [group_centre $points] centre_x centre_y
  foreach inst [list $stage1 $stage2 $mux] {
    $inst setLocation $centre_x $centre_y
  }

  set level 1
  set buffer_count 0
  set tree_nets [list [$root_net getName]]
  set tree_buffers {}
  set levels_needed [expr {int(ceil(log($sink_count) / log($reset_tree_fanout) - 1e-9))}]
  while {1} {
    if {$level == 1} {
      set groups [cluster_leaves $points $reset_tree_fanout [expr {round($reset_tree_leaf_radius * $dbu)}]]
    } else {
      set groups [cluster_points $points $reset_tree_fanout]
    }
    set last [expr {[llength $groups] == 1}]
    if {$last} {
      set master_name $reset_tree_root_buffer
    } else {
      set master_name [lindex $reset_tree_buffers [expr {min($level, [llength $reset_tree_buffers]) - 1}]]
    }
    set master [[ord::get_db] findMaster $master_name]
    set next_points {}
    set index 0
    foreach group $groups {
      lassign [group_centre $group] x y
      if {$last} {
        set x $centre_x
        set y $centre_y
      }
      set buffer [tree_buffer $master ${name}_tree_${level}_$index $x $y]
      set net [[$buffer findITerm X] getNet]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend tree_nets [$net getName]
      lappend tree_buffers [$buffer getName]
      lappend next_points [list [$buffer findITerm A] $x $y]
      incr index
      incr buffer_count
    }
    puts [format "reset tree: %s level %d, %d %s" $prefix $level [llength $groups] $master_name]
    if {$level > $levels_needed} {
      error "reset tree: $prefix needs more than the $levels_needed levels of fanout $reset_tree_fanout"
    }
    if {$last} {
      [lindex $next_points 0 0] connect $root_net
      break
    }
    set points $next_points
    incr level
  }
  foreach net_name $tree_nets {
    set_dont_touch [get_nets $net_name]
  }
  foreach buffer_name $tree_buffers {
    set_dont_touch [get_cells $buffer_name]
  }
  puts [format "reset tree: %s drives %d reset pins through %d levels and %d buffers from %.1f %.1f um" \
    $prefix $sink_count $level $buffer_count [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
}

write_db $flow_out/4_reset_tree.odb
puts "reset tree: saved $flow_out/4_reset_tree.odb"
