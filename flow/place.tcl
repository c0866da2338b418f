# Electrical and timing repair, and detailed placement

source flow/open.tcl
load_design $build/5_place_global.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Input buffers
# Every data input gets a buffer of its own next to its pin, so that the block's input
# load and the delay behind each pin do not depend on the logic that it fans out to.
# buffer_ports leaves out the clock input, which the tree drives, and inputs held by
# case analysis (test_mode).
buffer_ports -inputs

# Slew, capacitance and fanout
# The scan enable and the new chain nets are buffered here for the first time. The
# placement estimate reads long nets low, so the limits are met with a margin.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Setup
# Clocks are still ideal here. Hold is left to the stage after the clock tree.
repair_timing -setup -setup_margin $place_setup_margin -max_passes $place_repair_passes

# Legal placement
# No optimize_mirroring: its result depends on the process's memory layout, not only on
# the database (20,260 or 20,261 cells mirrored on the same input), so a rebuild in
# another folder would not repeat.
detailed_placement
check_placement -verbose -report_file_name $reports/6_place_check.rpt

check_constraints 6_place
write_db $build/6_place.odb
