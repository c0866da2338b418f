# Global routing, antenna repair and repair on the routed estimate

set fast_corner 1
set clock_tree_built 1
source flow/settings_back.tcl
source flow/icg_arcs.tcl
source flow/open.tcl
source flow/back_report.tcl
load_design $build/7_cts_shift.odb
set_wire_rc -clock -layer $clock_wire_layer

# Layers
# Signals on M2 to M7 and the clock on M4 to M7. M1 carries the cell pins only.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Slack on the placement estimate, for comparison after routing
estimate_parasitics -placement
set placed_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Global route
# The router stops with an error while any edge is still over capacity, so no
# database with overflow is written.
pin_access
global_route -congestion_report_file $reports/8_route_global_congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack 8_route_global_routed

# Antennas
if {[check_antennas]} {
  repair_antennas -iterations $antenna_iterations
}
check_antennas -report_file $reports/8_route_global_antennas.txt

# Repair on the routed estimate
# Slew, capacitance and hold only. Setup repair under incremental global routing stops
# with GRT-0228 (the router's edge-usage underflow), so setup is left to the tree stage
# and the ECO stages. Only the cells that repair adds or resizes are placed and routed
# again.
set routed_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 46 [format "setup WNS %.1f ps placed, %.1f ps routed" $placed_setup $routed_setup]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_route_global_congestion_repaired.rpt
check_placement -verbose -report_file_name $reports/8_route_global_check.rpt

estimate_parasitics -global_routing
report_slack 8_route_global
report_clock_tree 8_route_global_tree
check_constraints 8_route_global
write_db $build/8_route_global.odb
