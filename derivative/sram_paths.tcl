# Worst paths at the SRAM pins of the routed layout, one corner a session

set corner $::env(SRAM_PATHS_CORNER)
set def_file $::env(SRAM_PATHS_DEF)
set spef $::env(SRAM_PATHS_SPEF)
foreach input [list $def_file $spef $::env(FUNC_SDC)] {
  if {![file readable $input]} {
    error "sram paths: cannot read $input"
  }
}
switch -glob -- $corner {
  slow_* - fast_* {}
  default { error "sram paths: corner $corner is neither slow nor fast" }
}
set_thread_count 4

# Read the corner's views and the sign-off's parasitics
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_corner [string map {m40C m55C} $corner]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $::env(SRAM_MASTERS) {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $::env(SRAM_MASTERS) {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_def $def_file
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Report each macro's worst write-side hold and setup, and its read
set count 0
foreach macro [get_cells -hierarchical *u_macro] {
  set name [get_full_name $macro]
  foreach side {A B} {
    foreach delay {min max} {
      set path [lindex [find_timing_paths -path_delay $delay -to [get_pins $name/${side}_*] -group_path_count 1] 0]
      if {$path eq ""} {
        continue
      }
      puts [format "sram paths: %s %s %s input %s slack %.3f from %s" $corner $name $side \
        [expr {$delay eq "min" ? "hold" : "setup"}] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
      incr count
    }
  }
  set path [lindex [find_timing_paths -path_delay max -from [get_pins $name/*_DOUT*] -group_path_count 1] 0]
  if {$path ne ""} {
    puts [format "sram paths: %s %s read setup slack %.3f to %s" $corner $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  set path [lindex [find_timing_paths -path_delay min -from [get_pins $name/*_DOUT*] -group_path_count 1] 0]
  if {$path ne ""} {
    puts [format "sram paths: %s %s read hold slack %.3f to %s" $corner $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
if {$count == 0} {
  error "sram paths: no path reaches an SRAM pin"
}
