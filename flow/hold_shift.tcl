# Hold repair in shift after the clock tree, at both corners

set fast_corner 1
set clock_tree_built 1
source flow/settings_back.tcl
source flow/icg_arcs.tcl
source flow/open.tcl
source flow/back_report.tcl
# Shift constraints alone, since OpenSTA can't unset the functional port budgets. In
# shift the control registers take clk through the test clock mux, so only these
# constraints time the paths between the control and core trees.
load_shift_design $build/7_cts.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_slack 7_cts_shift_before

# Repair and legalise
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/7_cts_shift_check.rpt

estimate_parasitics -placement
report_slack 7_cts_shift
write_db $build/7_cts_shift.odb
