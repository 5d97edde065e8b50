# Release 2.2 database patch

source flow/libraries.tcl
set eco_out $::env(ECO_OUT)
read_db $::env(ECO_BASE)/9_final.odb

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONES)

# Take the fill out of the rows
remove_fillers

# Make a name safe and unique with the eco prefix
proc eco_name {kind name} {
  set base eco_${kind}_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  set candidate $base
  set index 1
  set block [ord::get_db_block]
  while {[$block findInst $candidate] ne "NULL" || [$block findNet $candidate] ne "NULL"} {
    set candidate ${base}_$index
    incr index
  }
  return $candidate
}

set added {}
set removed {}
set new_nets {}

# Create the new flops under their register names
# Scan flops replace the plain ones, as in the scan swap. A synchronizer's
# first stage keeps its plain flop and stays off the chains. Brackets are
# escaped, as in every bus bit name that the database holds.
set scan_master [$db findMaster $scan_cell]
foreach flop [dict get $cones flops] {
  set name [dict get $flop name]
  if {[$block findInst $name] ne "NULL"} {
    error "snr patch: flop $name is in the database already"
  }
  if {[string match *sync_stage1* $name]} {
    set master [$db findMaster [dict get $flop cell]]
  } else {
    set master $scan_master
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  lappend added [list [$inst getName] [$master getName] flop]
}

# Create the new clock gates under their RTL names
# Their clock and test enable are joined with their trees in the next step.
foreach gate [dict get $cones clock_gates] {
  set name [dict get $gate name]
  if {[$block findInst $name] ne "NULL"} {
    error "snr patch: clock gate $name is in the database already"
  }
  set master [$db findMaster [dict get $gate cell]]
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  lappend added [list [$inst getName] [$master getName] clock_gate]
}

# Map a leaf of the new netlist to the database net with its value
# An input port gives the net after its port buffer, a register or macro pin
# the net on that pin, made if the pin is open.
proc leaf_net {leaf} {
  set block [ord::get_db_block]
  switch [lindex $leaf 0] {
    port {
      set bterm [$block findBTerm [lindex $leaf 1]]
      if {$bterm eq "NULL"} {
        error "snr patch: no port [lindex $leaf 1]"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm X] getNet]
        }
      }
      return $net
    }
    seq {
      set inst [$block findInst [lindex $leaf 1]]
      if {$inst eq "NULL"} {
        error "snr patch: no instance [lindex $leaf 1]"
      }
      set iterm [$inst findITerm [lindex $leaf 2]]
      if {$iterm eq "NULL"} {
        error "snr patch: no pin [lindex $leaf 2] on [lindex $leaf 1]"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [eco_name net [lindex $leaf 1]_[lindex $leaf 2]]]
        $iterm connect $net
        lappend ::new_nets [$net getName]
      }
      return $net
    }
    reset_tree {
      # A net of its own for now, whose pins the clock and reset step joins
      # to a leaf of the reset's tree
      set name snr_reset_term_[lindex $leaf 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend ::new_nets $name
      }
      return $net
    }
    default {
      error "snr patch: leaf $leaf cannot be mapped"
    }
  }
}

# Map every net of the copied logic
# Constants get a tie cell of their own for each pin they feed, placed later
# beside it.
set net_map {}
dict for {net leaf} [dict get $cones leaves] {
  if {[lindex $leaf 0] ne "const"} {
    dict set net_map $net [leaf_net $leaf]
  }
}
dict for {gate info} [dict get $cones gates] {
  set output [dict get [dict get $cones gate_outputs] $gate]
  set net_name [dict get [dict get $info pins] $output]
  set net [odb::dbNet_create $block [eco_name net $net_name]]
  lappend new_nets [$net getName]
  dict set net_map $net_name $net
}

proc connect_pin {iterm net_name} {
  global net_map cones db block added
  if {[dict exists $net_map $net_name]} {
    $iterm connect [dict get $net_map $net_name]
    return
  }
  set leaf [dict get [dict get $cones leaves] $net_name]
  if {[lindex $leaf 0] ne "const"} {
    error "snr patch: net $net_name has no map"
  }
  set master_name [expr {[lindex $leaf 1] eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin_name [expr {[lindex $leaf 1] eq "1" ? "L_HI" : "L_LO"}]
  set tie [odb::dbInst_create $block [$db findMaster $master_name] [eco_name tie [[$iterm getInst] getName]]]
  set net [odb::dbNet_create $block [eco_name net [$tie getName]]]
  lappend ::new_nets [$net getName]
  [$tie findITerm $pin_name] connect $net
  $iterm connect $net
  lappend added [list [$tie getName] $master_name tie]
}

# Copy the gates of the cones
set copied 0
dict for {gate info} [dict get $cones gates] {
  set master [$db findMaster [dict get $info cell]]
  set inst [odb::dbInst_create $block $master [eco_name cell $gate]]
  dict for {pin net_name} [dict get $info pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "snr patch: $gate has no pin $pin"
    }
    connect_pin $iterm $net_name
  }
  lappend added [list [$inst getName] [$master getName] gate]
  incr copied
}

# Join the new flops' data and outputs
foreach flop [dict get $cones flops] {
  set inst [$block findInst [dict get $flop name]]
  connect_pin [$inst findITerm D] [dict get [dict get $flop pins] D]
  if {[[$inst findITerm Q] getNet] eq "NULL"} {
    set net [odb::dbNet_create $block [eco_name net [dict get $flop name]_Q]]
    lappend new_nets [$net getName]
    [$inst findITerm Q] connect $net
  }
}

# Join the new gates' enables
foreach gate [dict get $cones clock_gates] {
  set inst [$block findInst [dict get $gate name]]
  connect_pin [$inst findITerm GATE] [dict get [dict get $gate pins] GATE]
  set net [odb::dbNet_create $block [eco_name net [dict get $gate name]_GCLK]]
  $net setSigType CLOCK
  lappend new_nets [$net getName]
  [$inst findITerm GCLK] connect $net
}

# Reconnect each changed endpoint to its new cone
set released {}
set reconnected 0
foreach point [dict get $cones endpoints] {
  if {[dict get $point new]} {
    continue
  }
  set name [dict get $point instance]
  set pin [dict get $point pin]
  if {$name eq "port"} {
    # The port buffer takes the new cone in place of the old logic
    set net [[$block findBTerm $pin] getNet]
    set iterm ""
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set iterm [[$driver getInst] findITerm A]
      set net [$iterm getNet]
    }
    if {$iterm eq ""} {
      error "snr patch: port $pin has no buffer to take the new cone"
    }
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "snr patch: no endpoint $name"
    }
    set iterm [$inst findITerm $pin]
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  connect_pin $iterm [dict get $point net]
  if {$old_net ne "NULL" && [$old_net getName] ni $released} {
    lappend released [$old_net getName]
  }
  incr reconnected
}

# Let the sweep take the spares that release 2.1 put to work
# They keep the spares' dont_touch, which would hold the logic that the new
# cones replace in place behind them. The unused spares keep theirs and drive
# no net that the patch releases.
set handle [open $::env(ECO_USED_SPARES)]
foreach text_line [split [read $handle] "\n"] {
  set fields [split $text_line "\t"]
  if {[lindex $fields 0] eq "added"} {
    set inst [$block findInst [lindex $fields 1]]
    if {$inst eq "NULL"} {
      error "snr patch: no used spare [lindex $fields 1]"
    }
    $inst setDoNotTouch 0
  }
}
close $handle

# Sweep the logic left without loads
# A gate goes only when none of its outputs has a load or a port. Registers,
# macros, clock and reset tree cells (kept from repair, or on a clock net)
# stay whatever they drive.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$inst isDoNotTouch]} {
    return 0
  }
  set name [$master getName]
  if {[string match sg13g2_*df* $name] || [string match sg13g2_*lgcp* $name] || [string match sg13g2_dl* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
        return 0
      }
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Walk the released nets by name, since one net can feed several changed
# endpoints and a sweep step can destroy a net that is still queued
set swept 0
set work $released
set released_names {}
while {[llength $work]} {
  set net_name [lindex $work 0]
  set work [lrange $work 1 end]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  lappend released_names $net_name
  if {[$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "" && [sweepable $driver]} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]

    # A reset tree's net is dont_touch and refuses to lose a pin, so the
    # flag is lifted while the gate on it goes, as for a new pin.
    set kept_nets {}
    foreach net_kept [concat $inputs $outputs] {
      if {[$net_kept isDoNotTouch]} {
        $net_kept setDoNotTouch 0
        lappend kept_nets $net_kept
      }
    }
    odb::dbInst_destroy $driver
    foreach net_kept $kept_nets {
      if {$net_kept in $inputs} {
        $net_kept setDoNotTouch 1
      }
    }
    incr swept
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    foreach input $inputs {
      if {[$block findNet [$input getName]] ne "NULL" && [$input getName] ni $work} {
        lappend work [$input getName]
      }
    }
  } elseif {$driver eq "" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Check the patch
set open_pins 0
foreach entry $added {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL" && [lindex $entry 2] ni {flop clock_gate}} {
      if {[$iterm isInputSignal]} {
        incr open_pins
        puts "snr patch: open input [lindex $entry 0]/$pin"
      }
    }
  }
}
if {$open_pins} {
  error "snr patch: $open_pins open input pins on new cells"
}

source flow/supplies.tcl

# Write the lists of cells
set list_file [open $eco_out/patch_cells.tsv w]
puts $list_file "# Cells of the release 2.2 patch, written by snr/patch.tcl"
puts $list_file "# change\tcell\tmaster\tkind"
foreach entry $added {
  puts $list_file "added\t[join $entry \t]"
}
foreach entry $removed {
  puts $list_file "removed\t[join $entry \t]\tswept"
}
close $list_file
# Nets that lost a pin and still stand need their wires again
set touched [concat $new_nets $released_names]
foreach net_name [dict keys $net_map] {
  lappend touched [[dict get $net_map $net_name] getName]
}
set net_file [open $eco_out/patch_nets.txt w]
puts $net_file "# Nets of the release 2.2 patch that are routed again, written by snr/patch.tcl"
foreach net_name [lsort -unique $touched] {
  if {[$block findNet $net_name] ne "NULL"} {
    puts $net_file $net_name
  }
}
close $net_file

set kinds {}
foreach entry $added {
  dict incr kinds [lindex $entry 2]
}
puts "snr patch: $copied gates copied, [dict size $kinds] kinds of added cells ($kinds), $reconnected endpoints reconnected, $swept cells swept"
write_db $eco_out/eco_1_patch.odb
write_def $eco_out/eco_1_patch.def
puts "snr patch: saved $eco_out/eco_1_patch.odb"
