# Detailed routing and antenna repair

set fast_corner 1
set clock_tree_built 1
source flow/settings_back.tcl
source flow/icg_arcs.tcl
source flow/open.tcl
source flow/back_report.tcl
load_design $build/8_route_global.odb
set_thread_count $route_threads

# M4 tracks on the macro pin grid
# The macros' M4 pins lie on the technology LEF's M4 offset (3 nm), and the platform's
# tracks start at 12 nm, so the router finds no access to many macro pins (DRT-0255).
# The M4 tracks move onto the LEF's grid, and the block's own M4 pins move with them.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternY 0] origin_y count_y step_y
set shift [expr {([$layer getOffset] - $origin_y) % $step_y}]
if {$shift > $step_y / 2} {
  set shift [expr {$shift - $step_y}]
}
if {$shift != 0 && $origin_y + $shift >= 0} {
  set patterns_x {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lappend patterns_x [$grid getGridPatternX $i]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $patterns_x {
    $grid addGridPatternX {*}$pattern
  }
  $grid addGridPatternY [expr {$origin_y + $shift}] $count_y $step_y
  set moved 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]
        incr moved
      }
    }
  }
  utl::info FLW 47 "M4 tracks and $moved M4 pins moved by $shift database units"
}

# Detailed route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_arguments [list -verbose 1 \
  -output_drc $reports/9_route_drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_arguments

# Antennas
# Each round of diodes is routed again, up to the set number of rounds.
set round 0
while {[check_antennas] && $round < $antenna_iterations} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr round
}
check_antennas -report_file $reports/9_route_antennas.txt

# Router violations and open nets
set violations [route_violations $reports/9_route_drc.rpt]
utl::info FLW 40 "detailed route left $violations violations"
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  utl::error FLW 41 "[llength $unrouted] nets are not routed, [lindex $unrouted 0] first"
}
write_db $build/9_route.odb

# Timing on the global route estimate, at both corners
estimate_parasitics -global_routing
report_slack 9_route
if {$violations} {
  utl::warn FLW 42 "$violations router violations remain, see $reports/9_route_drc.rpt"
}
