# Hold round of the routed ECO, on the extracted wires of 9_eco_route

# Settings
# The 5 ps kept for the top level and 3 ps for the new wires
set eco_register_hold_margin 8
set eco_register_setup_room 30
set eco_hold_rounds 3
set eco_hold_buffer BUFx2_ASAP7_75t_L

# ECO_MODE=extract only extracts this stage's database, in a session of its own
source flow/eco_edit.tcl
if {$eco_mode eq "extract"} {
  eco_extract 9_eco_hold
  exit
}
if {$eco_mode ne "edit"} {
  utl::error FLW 79 "ECO_MODE is $eco_mode, not edit or extract"
}
eco_open 9_eco_hold 9_eco_route $build/9_eco_route_extracted.spef

# Setup swaps
# The clock edits also move some capture clocks earlier. LVT cells on paths under the
# setup margin at SS go to SLVT, and a swap on a path under the hold margin is undone.
source flow/eco_swap.tcl
set db [ord::get_db]
set swapped [dict create]
swap_setup [slvt_allowance]
foreach scene [list $slow_scene $fast_scene] {
  set paths [find_timing_paths -path_delay min -scene $scene -slack_max $hold_margin \
    -group_path_count $eco_paths -endpoint_path_count 1]
  swap_back [path_cells $paths] "hold under $hold_margin ps"
}
utl::info FLW 88 "[dict size $swapped] cells swapped to SLVT"

# Hold buffers
# A clk to clk register endpoint under the hold margin at either corner gets a buffer if
# it keeps eco_register_setup_room at SS. Later rounds catch an endpoint that one buffer
# leaves short. Control clock paths are left out, because the two-corner session gives
# them the slow latency up to the divider at FF too. Input ports belong to 9_eco_route.
# Path objects last only until the next search.
set buffered 0
set skipped {}
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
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
      if {$from_port || $launch ne "clk" || $capture ne "clk" || $endpoint in $skipped} continue
      if {![dict exists $candidates $endpoint] || $slack < [dict get $candidates $endpoint]} {
        dict set candidates $endpoint $slack
      }
    }
  }
  set count 0
  dict for {endpoint slack} $candidates {
    set pin [get_pins $endpoint]
    set setup [lindex [find_timing_paths -path_delay max -scene $slow_scene -to $pin -group_path_count 1] 0]
    set setup_slack [expr {$setup eq "" ? 1e9 : [get_property $setup slack]}]
    if {$setup_slack < $eco_register_setup_room} {
      utl::warn FLW 80 [format "%s: hold slack %.1f ps, but setup slack %.1f ps at %s; no buffer" \
        $endpoint $slack $setup_slack $corner_slow]
      lappend skipped $endpoint
      continue
    }
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    set box [[$iterm getInst] getBBox]
    touch [$iterm getNet]
    incr buffered
    incr count
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name eco_reg_hold_$buffered -net_name eco_reg_hold_net_$buffered]]
    lappend moved $buffer
    foreach net_iterm [$buffer getITerms] {
      touch [$net_iterm getNet]
    }
    utl::info FLW 86 [format "round %d, %s: hold slack %.1f ps, setup slack %.1f ps at %s, buffer %s" \
      $round $endpoint $slack $setup_slack $corner_slow [$buffer getName]]
  }
  if {$count == 0} break
}
utl::info FLW 87 "$buffered hold buffers at register endpoints"

# Legalise the new buffers and route their nets
eco_place_and_route 9_eco_hold
