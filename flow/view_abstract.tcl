# Layout abstract of the routed block

set flow_out $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set_thread_count $::env(VIEW_THREADS)

read_db $flow_out/9_final.odb

# Write the abstract
# Every signal layer that the block routes on is blocked over the whole
# outline. TopMetal1 holds only the supply stripes, which stay open as pins
# for the chip's grid, and TopMetal2 is left to the chip.
set lef $views_out/demod.lef
write_abstract_lef -bloat_occupied_layers $lef

# Take the supply stripes' layer out of the obstructions
# The bloated abstract blocks TopMetal1 too, because the stripes occupy it,
# which would shut the supply pins and the free tracks between them.
set source [open $lef]
set lines [split [read -nonewline $source] "\n"]
close $source
set sink [open $lef w]
set section other
set dropped 0
foreach line $lines {
  set words [string map {; { }} $line]
  switch -- [lindex $words 0] {
    OBS { set section obstruction }
    LAYER {
      if {$section in {obstruction dropped}} {
        set section [expr {[lindex $words 1] eq "TopMetal1" ? "dropped" : "obstruction"}]
        if {$section eq "dropped"} {
          incr dropped
        }
      }
    }
    END {
      if {$section in {obstruction dropped}} {
        set section other
      }
    }
  }
  if {[lsearch -exact $words TopMetal2] >= 0} {
    error "abstract: TopMetal2 in $lef: $line"
  }
  if {$section ne "dropped"} {
    puts $sink $line
  }
}
close $sink
puts "abstract: $dropped TopMetal1 obstruction taken out"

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
puts "abstract: wrote $lef"
