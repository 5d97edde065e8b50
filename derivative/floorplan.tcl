# Floorplan of the derivative with four SRAMs

source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design demod
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Use the frozen cell area once the outline is fixed
if {[info exists ::env(FLOOR_CELL_AREA)]} {
  set cell_area $::env(FLOOR_CELL_AREA)
}
puts [format "floorplan: cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# Size the 3:2 core at 53% starting utilization
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {round(sqrt($core_aspect * $core_area) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $core_aspect / $row_height) * $row_height}]
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_x1 $die_y1]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Find the macros
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set header_ram [find_macro *header_ram*]
set pilot_ram0 [find_macro *pilot_ram0*]
set pilot_ram1 [find_macro *pilot_ram1*]
set out_ram [find_macro *out_ram.*]
set macros [list $header_ram $pilot_ram0 $pilot_ram1 $out_ram]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 4} {
  error "floorplan: the netlist holds $macro_count macros, not four"
}

lassign [size_of $pilot_ram0] pilot_w pilot_h
lassign [size_of $out_ram] out_w out_h
lassign [size_of $header_ram] header_w header_h

# Place the pilot buffer in the northeast corner
# pilot_ram0 faces south and pilot_ram1 faces north, so that both macros'
# pins open onto one channel for the read flops and the pilot logic.
set pilot_x [snap [expr {$core_x1 - $pilot_w}] $site_width]
set north_y [expr {$core_y0 + [snap [expr {$core_y1 - $pilot_h - $core_y0}] $row_height]}]
set south_y [expr {$core_y0 + [snap [expr {$north_y - $macro_channel - $pilot_h - $core_y0}] $row_height]}]
place_macro -macro_name [$pilot_ram0 getName] -location [list $pilot_x $north_y] -orientation R0
place_macro -macro_name [$pilot_ram1 getName] -location [list $pilot_x $south_y] -orientation MX

# Place the output FIFO in the southeast corner, facing north
set out_x [snap [expr {$core_x1 - $out_w}] $site_width]
place_macro -macro_name [$out_ram getName] -location [list $out_x $core_y0] -orientation MX

# Place the header buffer flat on the west edge, facing north to frame_sync
set header_y [expr {$core_y0 + [snap [expr {0.2 * $core_height}] $row_height]}]
place_macro -macro_name [$header_ram getName] -location [list $core_x0 $header_y] -orientation MX

# Keep cells out of the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - round($macro_halo * $dbu), round($core_x0 * $dbu))}]
  set y0 [expr {max([$box yMin] - round($macro_halo * $dbu), round($core_y0 * $dbu))}]
  set x1 [expr {min([$box xMax] + round($macro_halo * $dbu), round($core_x1 * $dbu))}]
  set y1 [expr {min([$box yMax] + round($macro_halo * $dbu), round($core_y1 * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Find the output band between the out_ram and pilot_ram1 halos
set out_top [expr {double([[$out_ram getBBox] yMax]) / $dbu}]
set pilot_bottom [expr {double([[$pilot_ram1 getBBox] yMin]) / $dbu}]
set stream_start [expr {$out_top + $macro_halo}]
set stream_end [expr {$pilot_bottom - $macro_halo}]
if {$stream_end - $stream_start < 100.0} {
  error [format "floorplan: the output band %.2f to %.2f um is too narrow for the stream pins" $stream_start $stream_end]
}
puts [format "floorplan: output band %.2f to %.2f um (%.2f um) between the out_ram and pilot_ram1 halos" \
  $stream_start $stream_end [expr {$stream_end - $stream_start}]]

# Make a region for the input logic
# As in the main block, the clk_adc registers and the input FIFO stay in a
# column 215 um wide and 400 um tall on the west edge, from the header halo up.
set input_start [expr {$header_y + $header_h + $macro_halo}]
set input_end [expr {$input_start + 400.0}]
set input_region [odb::dbRegion_create $block input_logic]
odb::dbBox_create $input_region [expr {round($core_x0 * $dbu)}] [expr {round($input_start * $dbu)}] \
  [expr {round(($core_x0 + 215.0) * $dbu)}] [expr {round($input_end * $dbu)}]
puts [format "floorplan: region input_logic %.2f to %.2f um up the west edge, 215 um wide" $input_start $input_end]

# Read release 2.0's pins and the stretches of edge that held them
# Each group of pins keeps its edge and its order. A pin's place within the
# group's stretch of edge is scaled from release 2.0's stretch to this
# outline's, so the pin order along every edge is release 2.0's.
set handle [open $::env(FLOOR_ORDER_DEF)]
set text [read $handle]
close $handle
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> old_die_x old_die_y]} {
  error "floorplan: no die area in $::env(FLOOR_ORDER_DEF)"
}
set old_die_x [expr {double($old_die_x) / $dbu}]
set old_core_width [expr {$old_die_x - 2 * $margin_x}]
proc old_macro {text pattern} {
  if {![regexp "\n    - (\\S*$pattern\\S*) (\\S+) \\+ FIXED \\( (\\d+) (\\d+) \\) (\\S+) ;" $text -> name master x y orient]} {
    error "floorplan: no macro $pattern in the frozen layout"
  }
  return [list $master $x $y]
}
lassign [old_macro $text header_ram] old_master old_x old_y
set old_input_start [expr {double($old_y) / $dbu + $header_h + $macro_halo}]
# Release 2.0's output FIFO was two 512x32 macros, as tall as a pilot macro
lassign [old_macro $text out_ram0] old_master old_x old_y
set old_east_x [expr {double($old_x) / $dbu}]
set old_stream_start [expr {double($old_y) / $dbu + $pilot_h}]
lassign [old_macro $text out_ram1] old_master old_x old_y
set old_stream_end [expr {double($old_y) / $dbu}]

set new_east_x [expr {min($pilot_x, $out_x)}]
set stretches [dict create \
  input [list $old_input_start [expr {$old_input_start + 400.0}] $input_start $input_end] \
  stream [list $old_stream_start $old_stream_end $stream_start $stream_end] \
  axi [list [expr {$core_x0 + 30.0}] [expr {$core_x0 + 0.30 * $old_core_width}] \
    [expr {$core_x0 + 30.0}] [expr {$core_x0 + 0.30 * $core_width}]] \
  reset [list [expr {$core_x0 + 0.30 * $old_core_width}] [expr {$core_x0 + 0.50 * $old_core_width}] \
    [expr {$core_x0 + 0.30 * $core_width}] [expr {$core_x0 + 0.50 * $core_width}]] \
  test [list [expr {$core_x0 + 0.50 * $old_core_width}] [expr {$old_east_x - $macro_halo}] \
    [expr {$core_x0 + 0.50 * $core_width}] [expr {$new_east_x - $macro_halo}]] \
  clock {0 1 0 1}]
dict for {name stretch} $stretches {
  puts [format "floorplan: stretch %s %.2f to %.2f um, was %.2f to %.2f um" $name \
    [lindex $stretch 2] [lindex $stretch 3] [lindex $stretch 0] [lindex $stretch 1]]
}

proc stretch_of {name} {
  if {$name in {clk_core clk_cfg}} {
    return clock
  }
  if {$name eq "clk_adc" || [string match in_* $name]} {
    return input
  }
  if {$name eq "clk_fec" || [string match m_axis_* $name]} {
    return stream
  }
  if {[string match s_axil_* $name]} {
    return axi
  }
  if {[string match rst_* $name]} {
    return reset
  }
  if {$name in {test_mode scan_en} || [string match scan_* $name]} {
    return test
  }
  error "floorplan: port $name has no stretch of edge"
}

# Scale each pin into its new stretch
set pins_text [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
set placed {}
foreach entry [lrange [split [string map [list "\n    - " \x01] $pins_text] \x01] 1 end] {
  if {[string match "*SPECIAL*" $entry]} {
    continue
  }
  if {![regexp {^\s*(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) N ;} \
      $entry -> name layer x0 y0 x1 y1 x y]} {
    error "floorplan: cannot read the pin entry '[string range $entry 0 80]' of $::env(FLOOR_ORDER_DEF)"
  }
  set plain [string map {\\ {}} $name]
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set stretch [stretch_of [regsub {\[.*} $plain {}]]
  lassign [dict get $stretches $stretch] old_start old_end new_start new_end
  if {$stretch eq "clock"} {
    set edge south
    set along $x
  } elseif {$stretch in {input stream}} {
    set edge [expr {$stretch eq "input" ? "west" : "east"}]
    set along [expr {$new_start + ($y - $old_start) * ($new_end - $new_start) / ($old_end - $old_start)}]
  } else {
    set edge south
    set along [expr {$new_start + ($x - $old_start) * ($new_end - $new_start) / ($old_end - $old_start)}]
  }
  lappend placed [list $edge $along $name $layer [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] $y]
}
if {[llength $placed] != [llength [$block getBTerms]]} {
  error "floorplan: $::env(FLOOR_ORDER_DEF) places [llength $placed] pins of the [llength [$block getBTerms]] ports"
}

# Put the pins on tracks, two tracks apart at least, in release 2.0's order
foreach edge {south west east} {
  set pitch [expr {$edge eq "south" ? 0.48 : 0.42}]
  set previous -1e9
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $placed $edge]] {
    lassign $pin edge along name layer width height
    set along [expr {max([snap [expr {$along + $pitch / 2}] $pitch], $previous + 2 * $pitch)}]
    set previous $along
    if {$edge eq "south"} {
      set location [list $along 0]
    } elseif {$edge eq "west"} {
      set location [list 0 $along]
    } else {
      set location [list $die_x1 $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -force_to_die_boundary
  }
}
puts "floorplan: [llength $placed] pins placed in release 2.0's order"

# Connect supplies
source flow/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid as in the main block
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Build the SRAM grid as in the main block
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_2P_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Stop on an illegal macro or a broken grid
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    error "floorplan: [$inst getName] is turned to [$inst getOrient]"
  }
  if {[$box xMin] < round($core_x0 * $dbu) || [$box yMin] < round($core_y0 * $dbu)
      || [$box xMax] > round($core_x1 * $dbu) || [$box yMax] > round($core_y1 * $dbu)} {
    error "floorplan: [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the floorplan
write_db $flow_out/1_floorplan.odb
write_def $flow_out/1_floorplan.def
puts "floorplan: saved $flow_out/1_floorplan.odb"
