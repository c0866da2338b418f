# Routed ECO: clock and port edits, with only the touched nets routed again

# Settings
# Register clock slew in ps at SS above which a clock driver is resized. TT reads up to
# 0.90 times SS, so this keeps the 60 ps limit at TT with a few ps to spare.
set eco_clock_slew_max 62
# Above this a buffer is split rather than resized, because most of such a slew is wire
set eco_clock_split_slew 75
set eco_clock_upsize {
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  ICGx3_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
}
# Port hold margin in ps, 5 ps for the top level plus 5 ps for the gap to sign-off
set eco_port_hold_margin 10
set eco_hold_buffer BUFx2_ASAP7_75t_L
# Hold in ps that a port path keeps at FF when hold buffers come out of it. Only the
# top level's 5 ps, since the flow reads port hold at FF worse than sign-off does.
set eco_unbuffer_hold_margin 5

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

# Worst slack in ps, or "" for none. Path objects last only until the next search,
# so each is read at once.
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc db_inst {name} {
  return [sta::sta_to_db_inst [get_cells $name]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# 1. Clock drivers
# A driver over eco_clock_slew_max is resized, and a buffer over eco_clock_split_slew
# is split.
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

# Centre of a list of loads
proc centre_of {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# Splits a buffer. A copy on the same input takes the far half of the loads along the
# longer side of their box, and both move to the centre of their own loads, since a
# buffer left at one end still drives long wires.
proc split_driver {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lappend loads [list $iterm {*}[center [$iterm getInst]]]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set here [lindex [center $inst] [expr {$axis - 1}]]
  set mid [lindex [lindex $sorted $half] $axis]
  set far [expr {$here < $mid ? $high : $low}]
  set near [expr {$here < $mid ? $low : $high}]
  set name [$inst getName]_split
  set clone [odb::dbInst_create $::block [$inst getMaster] $name]
  set clone_net [odb::dbNet_create $::block [$net getName]_split]
  $clone_net setSigType [$net getSigType]
  foreach iterm [$clone getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      $iterm connect $clone_net
    } elseif {[$iterm isInputSignal]} {
      $iterm connect [$input getNet]
    }
  }
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $clone_net
  }
  $clone setLocation {*}[centre_of $far]
  $clone setPlacementStatus PLACED
  $inst setLocation {*}[centre_of $near]
  touch [$input getNet]
  touch $net
  touch $clone_net
  return [list $clone [llength $far] [llength $loads]]
}

set split 0
dict for {name slew} $drivers {
  set inst [db_inst $name]
  set master [[$inst getMaster] getName]
  if {$slew > $eco_clock_split_slew && [string match BUF* $master]} {
    lassign [split_driver $inst] clone moved_loads all_loads
    lappend moved $clone $inst
    incr split
    utl::info FLW 78 [format "%s: register clock slew %.1f ps at %s, split: %s takes %d of its %d loads" \
      $name $slew $corner_slow [$clone getName] $moved_loads $all_loads]
    continue
  }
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

# 3. Hold buffers out of port paths that miss setup
# The flow's hold buffers (hold*) come out from the port end while the port keeps
# eco_unbuffer_hold_margin of hold. A buffer costs about twice as much at SS as it
# gives at FF.
set unbuffered 0
foreach port [all_inputs -no_clocks] {
  set port_name [get_full_name $port]
  set setup [worst -path_delay max -scene $slow_scene -from $port]
  if {$setup eq "" || $setup >= $eco_setup_margin} continue
  set hold ""
  foreach scene [list $slow_scene $fast_scene] {
    set slack [worst -path_delay min -scene $scene -from $port]
    if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
      set hold $slack
    }
  }
  # The hold buffers of the worst setup path, from the port end, with their fast-corner
  # delays on the worst hold path at the fast corner
  set buffers {}
  foreach point [get_property [lindex [find_timing_paths -path_delay max -scene $slow_scene -from $port \
      -group_path_count 1] 0] points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || ![string match hold* [get_full_name $cell]]} continue
    if {[get_full_name $cell] ni $buffers} {
      lappend buffers [get_full_name $cell]
    }
  }
  set delays [dict create]
  foreach point [get_property [lindex [find_timing_paths -path_delay min -scene $fast_scene -from $port \
      -group_path_count 1] 0] points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    set direction [get_property $pin direction]
    dict set delays $name $direction [get_property $point arrival]
  }
  set taken {}
  set room [expr {$hold - $eco_unbuffer_hold_margin}]
  foreach name $buffers {
    if {![dict exists $delays $name input] || ![dict exists $delays $name output]} break
    set delay [expr {[dict get $delays $name output] - [dict get $delays $name input]}]
    if {$delay > $room} break
    set room [expr {$room - $delay}]
    lappend taken $name
  }
  if {![llength $taken]} {
    utl::warn FLW 76 [format "%s: setup slack %.1f ps at %s, hold slack %.1f ps, %d hold buffers; none taken out" \
      $port_name $setup $corner_slow $hold [llength $buffers]]
    continue
  }
  # The nets of the buffers' neighbours, which remain after the buffers are removed
  set neighbours {}
  foreach name $taken {
    foreach iterm [[db_inst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ni [lmap buffer $taken {db_inst $buffer}]} {
          lappend neighbours $other
        }
      }
    }
  }
  remove_buffers [get_cells $taken]
  foreach iterm $neighbours {
    touch [$iterm getNet]
  }
  incr unbuffered [llength $taken]
  utl::info FLW 119 [format "%s: setup slack %.1f ps at %s, hold slack %.1f ps; %s taken out, %.1f ps of hold room left" \
    $port_name $setup $corner_slow $hold [join $taken ", "] $room]
}
utl::info FLW 68 "$resized clock drivers resized, $split split, $buffered hold buffers put in, $unbuffered taken out"

# Legalise the new and resized cells and route the touched nets
eco_place_and_route 9_eco_route
