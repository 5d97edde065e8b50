# Reset tree roots

# Count the pins that a net reaches through buffers
proc reset_root_reach {net} {
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
          lappend next [[$inst findITerm X] getNet]
        } else {
          incr count
        }
      }
    }
    set nets $next
  }
  return $count
}

# Find each reset synchronizer and its test mode multiplexer
# The multiplexer takes the second stage on A0, through any buffers that
# timing repair put in, and drives the domain's reset tree. Each entry holds
# the synchronizer's name, both stages, the multiplexer, the root net and any
# copies of the multiplexer that synthesis made.
proc reset_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach stage2 [$block getInsts] {
    if {![regexp {^(.*_reset)\.sync_stage2} [$stage2 getName] -> prefix]} {
      continue
    }
    set stage1 ""
    foreach inst [$block getInsts] {
      if {[string match $prefix.sync_stage1* [$inst getName]]} {
        set stage1 $inst
      }
    }
    if {$stage1 eq ""} {
      error "reset roots: no first stage beside [$stage2 getName]"
    }
    set muxes {}
    set nets [list [[$stage2 findITerm Q] getNet]]
    for {set depth 0} {$depth < 8 && [llength $muxes] == 0 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set master_name [[[$iterm getInst] getMaster] getName]
          if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2_* $master_name]} {
            lappend muxes [$iterm getInst]
          } elseif {[string match sg13g2_buf_* $master_name] && [[$iterm getMTerm] getName] eq "A"} {
            lappend next [[[$iterm getInst] findITerm X] getNet]
          }
        }
      }
      set nets $next
    }
    if {[llength $muxes] == 0} {
      error "reset roots: no test mode multiplexer after [$stage2 getName]"
    }

    # Take the multiplexer that drives the tree
    # Synthesis may copy the multiplexer for a few loads of logic. The copy
    # that reaches the most pins through buffers drives the flops.
    set mux ""
    set most -1
    foreach candidate $muxes {
      set reached [reset_root_reach [[$candidate findITerm X] getNet]]
      if {$reached > $most} {
        set mux $candidate
        set most $reached
      }
    }
    set copies [lsearch -all -inline -not -exact $muxes $mux]
    lappend roots [list $prefix $stage1 $stage2 $mux [[$mux findITerm X] getNet] $copies]
  }
  if {[llength $roots] == 0} {
    error "reset roots: no reset synchronizer found"
  }
  return $roots
}
