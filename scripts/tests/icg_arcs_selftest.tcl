# Self-test of flow/icg_arcs.tcl
# The kit's slow sequential library must come out with the condition taken off one
# arc of each clock gate, and that copy, which has no condition left, must be refused
# with FLW-0048. Run by 'make flow-selftest' with BUILD_DIR set to a scratch folder.

source flow/settings.tcl
source flow/libraries.tcl
source flow/icg_arcs.tcl

set kit [sequential_library $corner_slow L]
set copy [icg_unconditioned_library $kit]
set handle [open $copy]
set text [read $handle]
close $handle
set left [regexp -all {timing_type : combinational_(?:rise|fall);\s*\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text]
if {$left != 0} {
  puts "FAIL: $copy still has $left conditioned clock gate arcs"
  exit 1
}
puts "good input: $copy written"

# Bad input: the copy itself, whose arcs carry no condition
file mkdir $::env(BUILD_DIR)/bad
file copy -force $copy $::env(BUILD_DIR)/bad/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
icg_unconditioned_library $::env(BUILD_DIR)/bad/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
puts "FAIL: a library without conditioned arcs was accepted"
exit 1
