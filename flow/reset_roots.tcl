# Reset tree roots

# Find each reset synchronizer and its test mode multiplexer
# The multiplexer takes the second stage on A0, through any buffers that
# timing repair put in, and drives the domain's reset tree. Each entry holds
# the synchronizer's name, both stages, the multiplexer and the root net.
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
    set mux ""
    set nets [list [[$stage2 findITerm Q] getNet]]
    for {set depth 0} {$depth < 8 && $mux eq "" && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set master_name [[[$iterm getInst] getMaster] getName]
          if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2_* $master_name]} {
            set mux [$iterm getInst]
          } elseif {[string match sg13g2_buf_* $master_name] && [[$iterm getMTerm] getName] eq "A"} {
            lappend next [[[$iterm getInst] findITerm X] getNet]
          }
        }
      }
      set nets $next
    }
    if {$mux eq ""} {
      error "reset roots: no test mode multiplexer after [$stage2 getName]"
    }
    lappend roots [list $prefix $stage1 $stage2 $mux [[$mux findITerm X] getNet]]
  }
  if {[llength $roots] == 0} {
    error "reset roots: no reset synchronizer found"
  }
  return $roots
}
