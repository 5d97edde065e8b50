# Layout abstract of the routed block

set flow_out $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set_thread_count $::env(VIEW_THREADS)

read_db $flow_out/9_final.odb

# Write the abstract
# Every layer that the block uses is blocked over the whole outline, so the
# chip routes over it on TopMetal2 alone. The supply pins stay open on
# TopMetal1 for the chip's grid.
write_abstract_lef -bloat_occupied_layers $views_out/demod.lef

# Report the pins
set block [ord::get_db_block]
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "abstract: %.2f x %.2f um, %d signal pins, %d supply pins" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $signal_pins $supply_pins]
puts "abstract: wrote $views_out/demod.lef"
