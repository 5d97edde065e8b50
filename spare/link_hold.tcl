# Shift hold of the chain links that release 1.2 added

# The sign-off's final layout and fast-corner parasitics are timed with the
# fast views alone and the shift constraints, as the sign-off times them.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)]} {
  set sram_masters $::env(SRAM_MASTERS)
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
set signoff_out $::env(LINK_SIGNOFF)
set corner fast_1p32V_m40C
foreach library [list $platform_dir/lib/sg13g2_stdcell_$corner.lib \
    {*}[lmap master $sram_masters { string cat $sram_dir/lib/${master}_fast_1p32V_m55C.lib }]] {
  read_liberty $library
}
read_def $signoff_out/layout/final.def
read_spef $signoff_out/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/demod_shift.sdc

set block [ord::get_db_block]

# Collect the links: each new flop's scan input, and the scan input that its
# output now drives
set endpoints {}
set handle [open $::env(LINK_ECO)/patch_cells.tsv]
foreach text_line [split [read $handle] "\n"] {
  set fields [split $text_line "\t"]
  if {[lindex $fields 0] ne "added" || [lindex $fields 3] ne "flop"} {
    continue
  }
  set inst [$block findInst [lindex $fields 1]]
  if {$inst eq "NULL"} {
    error "link hold: no flop [lindex $fields 1] in the sign-off database"
  }
  if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
    continue
  }
  lappend endpoints [$inst findITerm SCD]
  set frontier [list [[$inst findITerm Q] getNet]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin_name [[$iterm getMTerm] getName]
        set load [$iterm getInst]
        if {$pin_name eq "SCD" || ([string match scan_out_gate_* [$load getName]] && $pin_name eq "A")} {
          lappend endpoints $iterm
        } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]] \
            || [string match sg13g2_dlygate* [[$load getMaster] getName]]} {
          lappend next [[$load findITerm X] getNet]
        }
      }
    }
    set frontier $next
  }
}
close $handle
if {[llength $endpoints] == 0} {
  error "link hold: no chain link found"
}

# Read the hold slack of each link
set worst ""
set rows {}
foreach iterm $endpoints {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {\\ \\\\} $name]]
  if {[llength $pin] != 1} {
    error "link hold: no timing pin $name"
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    error "link hold: $name is not timed for hold"
  }
  lappend rows [list $name $slack]
}
set rows [lsort -real -index 1 $rows]
foreach row [lrange $rows 0 4] {
  puts [format "link hold: %-70s %.3f ns" {*}$row]
}
set worst [lindex $rows 0]
puts [format "link hold: %d links of release 1.2, worst shift hold at %s %.3f ns (%s)" \
  [llength $rows] $corner [lindex $worst 1] [lindex $worst 0]]
set all_worst [sta::worst_slack -min]
puts [format "link hold: worst shift hold of the block at %s %.3f ns" $corner $all_worst]
