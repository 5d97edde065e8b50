# Spoiled copy of the spare layout

source flow/libraries.tcl
set spoil $::env(SPOIL_KIND)
set spoil_out $::env(SPOIL_OUT)
file mkdir $spoil_out
file copy -force $::env(SPOIL_DB) $spoil_out/9_final.odb
read_db $spoil_out/9_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the spares by master, in the list's order
set listed {}
set by_master {}
set handle [open $::env(SPOIL_LIST)]
foreach text_line [split [read $handle] "\n"] {
  if {$text_line eq "" || [string match "#*" $text_line]} {
    continue
  }
  lassign [split $text_line "\t"] kind name master
  dict set listed $name 1
  if {$kind eq "spare"} {
    dict lappend by_master $master $name
  }
}
close $handle

proc first_spare {master} {
  if {![dict exists $::by_master $master]} {
    error "spoil: the list holds no $master"
  }
  set inst [$::block findInst [lindex [dict get $::by_master $master] 0]]
  if {$inst eq "NULL"} {
    error "spoil: no $master of the list in the layout"
  }
  return $inst
}

# Change a connection with the dont_touch flags of its cell and nets lifted
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set kept_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept_old
  }
  if {$net ne "NULL"} {
    set kept_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept_net
  }
  $inst setDoNotTouch $kept_inst
}

switch $spoil {
  input_open {
    # Leave the data input of a spare flop open
    set inst [first_spare sg13g2_sdfrbp_1]
    reconnect [$inst findITerm D] NULL
    puts "spoil: [$inst getName] D left open"
  }
  output_loaded {
    # Move the data input of a working flop onto a spare buffer's output
    set inst [first_spare sg13g2_buf_8]
    set load ""
    foreach other [$block getInsts] {
      if {[[$other getMaster] getName] eq "sg13g2_sdfrbp_1" && ![dict exists $listed [$other getName]]
          && [[$other findITerm D] getNet] ne "NULL"} {
        set load $other
        break
      }
    }
    if {$load eq ""} {
      error "spoil: no working flop with a data input"
    }
    set net [odb::dbNet_create $block spoil_loaded_net]
    reconnect [$inst findITerm X] $net
    reconnect [$load findITerm D] $net
    puts "spoil: [$inst getName] X drives [$load getName]/D"
  }
  halo {
    # Move a spare inverter just above the top edge of the lowest macro
    set inst [first_spare sg13g2_inv_1]
    set macro ""
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] && ($macro eq "" || [[$other getBBox] yMax] < [[$macro getBBox] yMax])} {
        set macro $other
      }
    }
    set x [expr {[[$macro getBBox] xMin] + round(20.0 * $dbu)}]
    set y [expr {[[$macro getBBox] yMax] + round(7.56 * $dbu)}]
    $inst setLocation $x $y
    puts [format "spoil: %s moved to (%.2f, %.2f) in the halo of %s" [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$macro getName]]
  }
  default {
    error "spoil: unknown spoil $spoil"
  }
}

write_def $spoil_out/9_final.def
write_verilog $spoil_out/9_final.v
file delete $spoil_out/9_final.odb
puts "spoil: wrote $spoil_out/9_final.def and 9_final.v"
