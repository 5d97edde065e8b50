# Spare step on a layout whose reset trees the release flow built whole

# The reset parents step serves only release 1.2's reset leaves, which its
# ECO placed beyond the leaf radius. A layout built by the release flow
# keeps its trees as they are, so the step writes empty lists.
source flow/corners.tcl
set spare_out $::env(SPARE_OUT)
read_db $spare_out/spare_3_tie.odb

set handle [open $spare_out/reset_cells.tsv w]
puts $handle "# Reset tree buffers added by the spare step: none, written by spare/keep_resets.tcl"
close $handle
set handle [open $spare_out/reset_nets.txt w]
puts $handle "# Reset tree nets changed by the spare step: none, written by spare/keep_resets.tcl"
close $handle

write_db $spare_out/spare_4_reset.odb
write_def $spare_out/spare_4_reset.def
puts "spare reset parents: kept the flow's reset trees, saved $spare_out/spare_4_reset.odb"
