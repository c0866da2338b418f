# Hold repair in shift, at the slow and fast corners, after the clock tree
#
# The other stages time func, with scan_en released so that the chains get hold repair.
# In shift the control registers take clk through the test clock mux, so the paths
# between the control and core register trees have other clock arrivals at each end,
# and only the shift constraints time them. This stage reads the tree stage's database
# with the shift constraints alone (OpenSTA can't unset the functional port budgets,
# which have a reference pin), repairs hold and places the new buffers. It reads the
# timing views of flow/icg_arcs.tcl: with the kit's views, every register behind a
# clock gate is untimed in shift, where scan_en and test_mode hold the gates' SE at 1.

set fast_corner 1
set clock_tree_built 1
source flow/settings_back.tcl
source flow/icg_arcs.tcl
source flow/open.tcl
source flow/back_report.tcl
load_shift_design $build/7_cts.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_slack 7_cts_shift_before

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/7_cts_shift_check.rpt

estimate_parasitics -placement
report_slack 7_cts_shift
write_db $build/7_cts_shift.odb
