# Hold round of the routed ECO: buffers ahead of register endpoints that the clock
# edits of 9_eco_route left under the hold margin, with their nets routed again
#
# The clock edits of 9_eco_route move clock arrivals, and their own effect on hold shows
# only on the extracted routed wires. On run 9 the split of clkbuf_leaf_27, which also
# drives register clock gates of u_scheduler, left 12 scan-shift hops (Q to SI) between
# its two halves at -4.4 ps to -2.2 ps of hold at FF. This round reads 9_eco_route.odb
# with its extraction, and puts a buffer in front of each register endpoint whose hold
# slack at either corner is under eco_register_hold_margin, where the path runs from a
# clk register to a clk register and the endpoint keeps eco_register_setup_room of setup
# slack at SS. Paths of the control clock are left out, since the flow's two-corner
# session gives them the slow corner's latency up to the divider at the fast corner too,
# and so are input ports, which 9_eco_route handles. Only the new buffers are placed,
# and only their nets are routed again.
#
# ECO_MODE=edit writes 9_eco_hold.odb. ECO_MODE=extract extracts it in a session of its
# own, which writes only the SPEF, and reports the slack on it.

# Settings of this round
# Flow and sign-off gave equal hold figures between registers on run 8's database, so
# the margin is the 5 ps that the block keeps for the top level and 3 ps for the new
# wires.
set eco_register_hold_margin 8
set eco_register_setup_room 30
set eco_hold_buffer BUFx2_ASAP7_75t_L

set fast_corner 1
set clock_tree_built 1
source flow/settings_back.tcl
source flow/icg_arcs.tcl
source flow/open.tcl
source flow/back_report.tcl
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "edit"}]
set spef_in $build/9_eco_route_extracted.spef
set spef_out $build/9_eco_hold_extracted.spef

if {$eco_mode eq "extract"} {
  load_design $build/9_eco_hold.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_out
  foreach corner [list $corner_slow $corner_fast] {
    read_spef -corner $corner $spef_out
  }
  report_slack 9_eco_hold
  report_clock_tree 9_eco_hold_tree
  exit
}
if {$eco_mode ne "edit"} {
  utl::error FLW 79 "ECO_MODE is $eco_mode, not edit or extract"
}

load_design $build/9_eco_route.odb
set block [ord::get_db_block]
foreach corner [list $corner_slow $corner_fast] {
  read_spef -corner $corner $spef_in
}
set slow_scene [sta::find_scene $corner_slow]
set fast_scene [sta::find_scene $corner_fast]
report_slack 9_eco_hold_before
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set moved {}
set touched {}
proc touch {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
  lappend ::touched $net
}

global_route -start_incremental

# Endpoints under the margin, with the path's clocks, its startpoint and the setup
# slack at the endpoint; the path objects last only until the next search
set candidates [dict create]
foreach scene [list $slow_scene $fast_scene] {
  foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $eco_register_hold_margin \
      -group_path_count 10000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    set launch [get_full_name [get_property $path startpoint_clock]]
    set capture [get_full_name [get_property $path endpoint_clock]]
    set from_port [expr {[get_ports -quiet [get_full_name $start]] ne ""}]
    if {$from_port || $launch ne "clk" || $capture ne "clk"} continue
    if {![dict exists $candidates $endpoint] || $slack < [dict get $candidates $endpoint]} {
      dict set candidates $endpoint $slack
    }
  }
}
set buffered 0
dict for {endpoint slack} $candidates {
  set pin [get_pins $endpoint]
  set setup [lindex [find_timing_paths -path_delay max -scene $slow_scene -to $pin -group_path_count 1] 0]
  set setup_slack [expr {$setup eq "" ? 1e9 : [get_property $setup slack]}]
  if {$setup_slack < $eco_register_setup_room} {
    utl::warn FLW 80 [format "%s: hold slack %.1f ps, but setup slack %.1f ps at %s; no buffer" \
      $endpoint $slack $setup_slack $corner_slow]
    continue
  }
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
  set box [[$iterm getInst] getBBox]
  touch [$iterm getNet]
  incr buffered
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name eco_reg_hold_$buffered -net_name eco_reg_hold_net_$buffered]]
  lappend moved $buffer
  foreach net_iterm [$buffer getITerms] {
    touch [$net_iterm getNet]
  }
  utl::info FLW 86 [format "%s: hold slack %.1f ps, setup slack %.1f ps at %s, buffer %s" \
    $endpoint $slack $setup_slack $corner_slow [$buffer getName]]
}
utl::info FLW 87 "$buffered hold buffers at register endpoints"

# Placement of the new and resized cells alone
set status [dict create]
foreach inst [$block getInsts] {
  if {$inst in $moved} {
    $inst setPlacementStatus PLACED
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set before [dict create]
foreach inst $moved {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose -report_file_name $reports/9_eco_hold_check.rpt
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  utl::info FLW 81 "[$inst getName] ([[$inst getMaster] getName]) from [dict get $before [$inst getName]] to [$inst getLocation]"
}

# Routing of the touched nets
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 82 "[llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/9_eco_hold_congestion.rpt
set_thread_count $route_threads
set route_arguments [list -verbose 1 -output_drc $reports/9_eco_hold_drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_arguments
set round 0
while {[check_antennas] && $round < $antenna_iterations} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr round
}
check_antennas -report_file $reports/9_eco_hold_antennas.txt
set violations [route_violations $reports/9_eco_hold_drc.rpt]
utl::info FLW 83 "the ECO's detailed route left $violations violations"
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  utl::error FLW 84 "[llength $unrouted] nets are not routed, [lindex $unrouted 0] first"
}
if {$violations} {
  utl::error FLW 85 "$violations router violations remain, see $reports/9_eco_hold_drc.rpt"
}
write_db $build/9_eco_hold.odb
