# Scan flop swap

source flow/libraries.tcl
read_db $flow_out/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_cell]
set plain_masters {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# Find the scan enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every flop but the synchronizer first stages
# A first stage may go metastable, so it stays out of the chains and keeps
# its plain flop.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $plain_masters} {
    continue
  }
  set name [$inst getName]
  if {[string match *sync_stage1* $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK RESET_B Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped to [$scan_master getName], $kept synchronizer first stages kept"

source flow/supplies.tcl

write_db $flow_out/2_scan_swap.odb
puts "scan swap: saved $flow_out/2_scan_swap.odb"
