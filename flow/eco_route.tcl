# Routed ECO: clock and port edits, with only the touched nets routed again

# Settings
# Register clock slew in ps at SS above which a clock driver is resized. TT reads up to
# 0.90 times SS, so this keeps the 60 ps limit at TT with a few ps to spare.
set eco_clock_slew_max 62
set eco_clock_upsize {
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  ICGx3_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
}
# Port hold margin in ps, 5 ps for the top level plus 5 ps for the gap to sign-off
set eco_port_hold_margin 10
set eco_hold_buffer BUFx2_ASAP7_75t_L

# ECO_MODE=extract only extracts this stage's database, in a session of its own
source flow/eco_edit.tcl
if {$eco_mode eq "extract"} {
  eco_extract 9_eco_route
  exit
}
if {$eco_mode ne "edit"} {
  utl::error FLW 61 "ECO_MODE is $eco_mode, not edit or extract"
}
eco_open 9_eco_route 9_eco_shift $build/9_eco_extracted.spef

proc db_inst {name} {
  return [sta::sta_to_db_inst [get_cells $name]]
}

# 1. Clock drivers over eco_clock_slew_max take the next size
# Register clock pins: flops and macros, without the clock gates' own inputs
set resized 0
set drivers [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew <= $eco_clock_slew_max} continue
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  dict set drivers [get_full_name $driver] [expr {max($slew, [dict exists $drivers [get_full_name $driver]] ? [dict get $drivers [get_full_name $driver]] : 0)}]
}

dict for {name slew} $drivers {
  set inst [db_inst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $eco_clock_upsize $master]} {
    utl::warn FLW 65 [format "%s (%s): register clock slew %.1f ps, no larger cell listed" $name $master $slew]
    continue
  }
  set target [dict get $eco_clock_upsize $master]
  replace_cell [get_cells $name] $target
  lappend moved $inst
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  incr resized
  utl::info FLW 66 [format "%s: register clock slew %.1f ps at %s, %s to %s" $name $slew $corner_slow $master $target]
}

# 2. Hold buffers at input ports
# Every endpoint of a port path under eco_port_hold_margin at either corner gets a buffer
set buffered 0
foreach port [all_inputs -no_clocks] {
  set port_name [get_full_name $port]
  set endpoints {}
  foreach scene [list $slow_scene $fast_scene] {
    foreach path [find_timing_paths -path_delay min -scene $scene -from $port -slack_max $eco_port_hold_margin \
        -group_path_count 100 -endpoint_path_count 1] {
      dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
  dict for {endpoint slack} $endpoints {
    set pin [get_pins $endpoint]
    set iterm [[db_inst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
    set box [[$iterm getInst] getBBox]
    set index [incr buffered]
    touch [$iterm getNet]
    # The resizer appends a number to the names given
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index]]
    lappend moved $buffer
    foreach iterm [$buffer getITerms] {
      touch [$iterm getNet]
    }
    utl::info FLW 67 [format "%s to %s: hold slack %.1f ps, buffer %s" $port_name $endpoint $slack [$buffer getName]]
  }
}

utl::info FLW 68 "$resized clock drivers resized, $buffered hold buffers put in"

# Legalise the new and resized cells and route the touched nets
eco_place_and_route 9_eco_route
