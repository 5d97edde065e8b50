# Global placement

source flow/libraries.tcl
read_db $flow_out/2_scan_swap.odb
read_sdc $::env(FUNC_SDC)
source flow/wire_rc.tcl

# Fill the input logic region
# Scan swap made the flops anew, so the region's group is filled here from
# the input FIFO's cells and every register on clk_adc.
set block [ord::get_db_block]
set input_group [odb::dbGroup_create [$block findRegion input_logic] input_logic]
foreach inst [$block getInsts] {
  if {[string match u_in_fifo.* [$inst getName]]} {
    $input_group addInst $inst
  }
}
foreach iterm [[$block findNet clk_adc] getITerms] {
  set inst [$iterm getInst]
  if {[$inst getGroup] eq "NULL"} {
    $input_group addInst $inst
  }
}
puts "global placement: [llength [$input_group getInsts]] cells in region input_logic"

# Find the SRAM read flops
# Read data arrives 6.56 ns into the 8.333 ns cycle at the slow corner, so
# the flop that takes it must stand at its DOUT pin. Placement is kept from
# buffering these nets, and each flop is put back at its pin afterwards. A
# read that is captured over two cycles passes a load enable first, and its
# nets are left to repair, which buffers them within the macro's load limit.
set read_flops {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set captured 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend read_flops [list [$load getInst] $macro $iterm]
        set captured 1
      }
    }
    if {$captured} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# Keep the reset trees' roots from repair
# The placer's timing repair would buffer each root net as chains of small
# buffers. The trees are built by their own stage after placement.
source flow/reset_roots.tcl
foreach root [reset_roots] {
  set_dont_touch [get_nets [[lindex $root 4] getName]]
}

# Spread the cells
# A density of 0.6 leaves each region at most 60% full, so that the clock
# tree and repair still find room near their loads.
global_placement -timing_driven -density $place_density

# Put each read flop at its pin, outside the halo
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach entry $read_flops {
  lassign $entry flop macro iterm
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$flop getMaster] getWidth]) / 2}]
  if {[$macro getOrient] eq "MX"} {
    set y [expr {[[$macro getBBox] yMax] + $halo}]
  } else {
    set y [expr {[[$macro getBBox] yMin] - $halo - [[$flop getMaster] getHeight]}]
  }
  $flop setLocation $x $y
  unset_dont_touch [get_nets [[$iterm getNet] getName]]
}
puts "global placement: [llength $read_flops] SRAM read flops put at their pins"

write_db $flow_out/3_global_place.odb
puts "global placement: saved $flow_out/3_global_place.odb"
