# Global placement and scan stitching

set ideal_divided_clocks 1
source flow/open.tcl
load_design $build/4_scan.odb

# Routing layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Timing-driven global placement
# CI places without it, because its first iteration rebuffers every net for 10 to 11
# minutes and CI's checks do not depend on it.
if {$::env(PLACE_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

source flow/scan_stitch.tcl

# Every endpoint, the scan inputs now included, must be constrained
check_constraints 5_place_global

write_db $build/5_place_global.odb
