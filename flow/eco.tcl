# Timing and electrical ECO on the routed database, at the slow and fast corners
#
# Detailed routing changes the slack that the global route estimate gave: long nets
# come out slower and short ones faster. This stage extracts the routed wires, repairs
# on the extracted parasitics, places the new and resized cells, and routes again only
# the nets whose pins were added, removed or moved. The other wires stay as they are,
# and the router also takes up any violation that detailed routing left.
#
# ECO_MODE selects the constraints:
#   func   (9_route.odb to 9_eco.odb)        slew, setup and hold under the functional
#                                             constraints
#   shift  (9_eco.odb to 9_eco_shift.odb)    hold only, under the shift constraints
# In shift the control registers take clk through the test clock mux, so the paths
# between the control and core register trees have other clock arrivals at each end.
# The tree stage repairs their hold on the placement estimate; the shift round repairs
# it again on the extracted routed wires, after the functional round has moved cells.
# OpenSTA can't unset the functional port budgets, which have a reference pin, so the
# shift round reads the database with the shift constraints alone. Both rounds read the
# timing views of flow/icg_arcs.tcl, in which the registers behind clock gates are timed.

set fast_corner 1
set clock_tree_built 1
source flow/settings_back.tcl
source flow/icg_arcs.tcl
source flow/open.tcl
source flow/back_report.tcl
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
switch $eco_mode {
  func {
    set eco_input 9_route
    set eco_output 9_eco
    load_design $build/$eco_input.odb
  }
  shift {
    set eco_input 9_eco
    set eco_output 9_eco_shift
    read_db $build/$eco_input.odb
    set_dont_use $dont_use_place
    utl::teeStringBegin
    read_sdc sdc/shift.sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*(not found|matches nothing|no .* matched).*$} $messages line]} {
      utl::error FLW 37 "shift constraint names nothing: $line"
    }
    source $platform/setRC.tcl
  }
  default {
    utl::error FLW 47 "ECO_MODE is $eco_mode, not func or shift"
  }
}
set_thread_count $route_threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Extracted parasitics at both corners
# The kit's extraction rules have one corner, which serves both timing corners.
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner [list $::corner_slow $::corner_fast] {
    read_spef -corner $corner $::build/$name.spef
  }
}
extract ${eco_output}_extracted
report_slack ${eco_output}_extracted

# Pins of every signal net before the repair
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$box xMin],[$box yMin]:[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]

# Repair
# In func, setup first, with a margin for the difference between this extraction and
# sign-off's, then hold, which may not break setup. In shift, hold alone: setup there
# has the 10 ns shift period, and the functional slack of the paths that it delays is
# read again at sign-off.
global_route -start_incremental
if {$eco_mode eq "func"} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes $setup_repair_passes
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose -report_file_name $reports/${eco_output}_check.rpt

# Wires of the nets whose pins changed are removed, so that they are routed again
set rerouted 0
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 50 "$rerouted nets are routed again"
global_route -end_incremental -congestion_report_file $reports/${eco_output}_congestion.rpt

# Detailed route and antennas, as in the route stage
set route_arguments [list -verbose 1 -output_drc $reports/${eco_output}_drc.rpt]
detailed_route {*}$route_arguments
set round 0
while {[check_antennas] && $round < $antenna_iterations} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr round
}
check_antennas -report_file $reports/${eco_output}_antennas.txt

set violations [route_violations $reports/${eco_output}_drc.rpt]
utl::info FLW 40 "detailed route left $violations violations"
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  utl::error FLW 41 "[llength $unrouted] nets are not routed, [lindex $unrouted 0] first"
}
write_db $build/$eco_output.odb

extract $eco_output
report_slack $eco_output
if {$eco_mode eq "func"} {
  report_clock_tree ${eco_output}_tree
}
if {$violations} {
  utl::warn FLW 42 "$violations router violations remain, see $reports/${eco_output}_drc.rpt"
}
