# Floorplan, macros, pins and power grid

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
# Signal layers take the site width across and a ninth of the row height
# along, which keeps every track on the cells' pin grid. The margins are whole
# sites and rows, so tracks from the die origin stay in step with the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# Signals route on Metal1 to Metal5, above the rails from Metal2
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

set header_ram [find_macro *header_ram*]
set pilot_rams [lmap index {0 1 2 3} { find_macro *pilot_ram$index* }]
set out_rams [lmap index {0 1} { find_macro *out_ram$index* }]

set pilot_master [[lindex $pilot_rams 0] getMaster]
set wide_w [expr {double([$pilot_master getWidth]) / $dbu}]
set wide_h [expr {double([$pilot_master getHeight]) / $dbu}]
set header_h [expr {double([[$header_ram getMaster] getHeight]) / $dbu}]

# Place the pilot buffer in the northeast corner
# The north row faces south and the row below faces north, so that both rows'
# pins open onto one channel for the read flops and the pilot logic.
set east_x [snap [expr {$core_x1 - $wide_w}] $site_width]
set west_x [snap [expr {$east_x - $pilot_column_gap - $wide_w}] $site_width]
set north_y [snap [expr {$core_y1 - $wide_h - $core_y0}] $row_height]
set north_y [expr {$core_y0 + $north_y}]
set south_y [expr {$core_y0 + [snap [expr {$north_y - $macro_channel - $wide_h - $core_y0}] $row_height]}]
place_macro -macro_name [[lindex $pilot_rams 0] getName] -location [list $west_x $north_y] -orientation R0
place_macro -macro_name [[lindex $pilot_rams 1] getName] -location [list $east_x $north_y] -orientation R0
place_macro -macro_name [[lindex $pilot_rams 2] getName] -location [list $west_x $south_y] -orientation MX
place_macro -macro_name [[lindex $pilot_rams 3] getName] -location [list $east_x $south_y] -orientation MX

# Place the output FIFO in the southeast corner
# out_ram0 faces north and out_ram1 faces south across the output channel,
# which opens onto the stream pins on the east edge.
set out_low_y $core_y0
set out_high_y [expr {$core_y0 + [snap [expr {$wide_h + $macro_channel}] $row_height]}]
place_macro -macro_name [[lindex $out_rams 0] getName] -location [list $east_x $out_low_y] -orientation MX
place_macro -macro_name [[lindex $out_rams 1] getName] -location [list $east_x $out_high_y] -orientation R0

# Place the header buffer flat on the west edge, facing north to frame_sync
# At a fifth of the core height the west side above it holds the input FIFO,
# frame_sync and the equalizer at the placement density, and opens past the
# header's east end onto the centre. At two fifths that side was closed by
# the halos of header_ram and pilot_ram2 and had room for only two of them.
set header_y [expr {$core_y0 + [snap [expr {0.2 * $core_height}] $row_height]}]
place_macro -macro_name [$header_ram getName] -location [list $core_x0 $header_y] -orientation MX

# Keep cells out of the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [concat [list $header_ram] $pilot_rams $out_rams] {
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

# Place the core clock pins at the southwest corner
place_pin -pin_name clk_core -layer Metal2 -location [list [expr {$core_x0 + 5.0}] 0] -force_to_die_boundary
place_pin -pin_name clk_cfg -layer Metal2 -location [list [expr {$core_x0 + 10.0}] 0] -force_to_die_boundary

# Make a region for the input logic
# The clk_adc registers and the input FIFO's cells are kept in a column
# 215 um wide and 400 um tall on the west edge, from the header halo up, and
# the input pins take the same stretch of the edge. They fill 37% of it, and
# no other cell is placed there. Left free, the timing-driven placement put
# the FIFO either beside its pins or 500 um south of them, whichever way
# small changes to the netlist tipped it.
set input_start [expr {$header_y + $header_h + $macro_halo}]
set input_end [expr {$input_start + 400.0}]
set input_region [odb::dbRegion_create $block input_logic]
odb::dbBox_create $input_region [expr {round($core_x0 * $dbu)}] [expr {round($input_start * $dbu)}] \
  [expr {round(($core_x0 + 215.0) * $dbu)}] [expr {round($input_end * $dbu)}]
puts [format "floorplan: region input_logic %.2f to %.2f um up the west edge, 215 um wide" $input_start $input_end]

# Assign the other pins to their edges
set axi_end [expr {$core_x0 + 0.30 * $core_width}]
set reset_end [expr {$core_x0 + 0.50 * $core_width}]
set test_end [expr {$east_x - $macro_halo}]
set stream_start [expr {$out_low_y + $wide_h}]
set stream_end [expr {$out_high_y}]
set_io_pin_constraint -region left:$input_start-$input_end \
  -pin_names [get_ports {clk_adc in_valid in_i[*] in_q[*]}]
set_io_pin_constraint -region right:$stream_start-$stream_end \
  -pin_names [get_ports {clk_fec m_axis_*}]
set_io_pin_constraint -region bottom:[expr {$core_x0 + 30.0}]-$axi_end \
  -pin_names [get_ports {s_axil_*}]
set_io_pin_constraint -region bottom:$axi_end-$reset_end \
  -pin_names [get_ports {rst_core_n rst_cfg_n rst_adc_n rst_fec_n}]
set_io_pin_constraint -region bottom:$reset_end-$test_end \
  -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers Metal3 -ver_layers Metal2

# Keep the pins of a frozen layout
# The pin placer follows the netlist, so a layout built again for a changed
# netlist takes every signal pin's layer, place and size from the layout
# whose pins it must keep.
if {[info exists ::env(FLOOR_PIN_DEF)] && $::env(FLOOR_PIN_DEF) ne ""} {
  set handle [open $::env(FLOOR_PIN_DEF)]
  set text [read $handle]
  close $handle
  set pins_text [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set kept 0
  foreach entry [lrange [split [string map [list "\n    - " \x01] $pins_text] \x01] 1 end] {
    if {[string match "*SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {^\s*(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) N ;} \
        $entry -> name layer x0 y0 x1 y1 x y]} {
      error "floorplan: cannot read the pin entry '[string range $entry 0 80]' of $::env(FLOOR_PIN_DEF)"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    incr kept
  }
  if {$kept != [llength [$block getBTerms]]} {
    error "floorplan: $::env(FLOOR_PIN_DEF) places $kept pins of the [llength [$block getBTerms]] ports"
  }
  puts "floorplan: $kept pins kept from $::env(FLOOR_PIN_DEF)"
}

# Connect supplies
source flow/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The TopMetal1 stripes are the block's supply pins. The chip feeds them from
# its TopMetal2 straps, which cross them every 150 um.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Build the SRAM grid
# Horizontal Metal5 stripes cross every Metal4 supply strap of the macro.
# The 20 um pitch puts two VDD stripes over the 47 um VDD! straps in either
# orientation.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_2P_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Stop on an illegal macro or a broken grid
set macros [concat [list $header_ram] $pilot_rams $out_rams]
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
