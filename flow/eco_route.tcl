# Routed ECO: clock and port edits, with only the touched nets routed again

# Settings
# Setup slack in ps that a read gate's enable and its macro's captures keep after the move
set eco_rehang_room 100
# Room in ps that a moved read clock keeps inside the skew limit, the farthest clock
# buffer in um that it may move to, and the least gain in ps worth a move
set eco_rehang_skew_room 5
set eco_rehang_distance 60
set eco_rehang_min_gain 3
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

# 1. Read gates on an earlier clock net
# A read gate whose macro launches paths under the setup margin at SS takes its clock
# from the clock buffer output within eco_rehang_distance, or the net above its driver,
# that arrives earliest while its macro's clock stays inside the skew limit of the
# latest register clock. Where that does not bring the launch slack to the margin, it
# takes the earliest net that does, outside the limit. The wire to the new net is left
# out of the estimate, so the real move gains a little less.
set rehung 0
set latest_register [lindex [register_arrival clk $corner_slow] 3]
set earliest [expr {$latest_register - $skew_limit + $eco_rehang_skew_room}]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend tree_buffers [list $inst {*}[center $inst] [clock_arrival [get_pins [$inst getName]/Y] clk $corner_slow]]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macros} continue
  set macro [get_cells [$inst getName]]
  foreach {pin levels} $read_clock_pins {
    set clock_pin [$inst findITerm $pin]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} continue
    set launched [worst -path_delay max -scene $slow_scene -from $macro]
    if {$launched eq "" || $launched >= $eco_setup_margin} continue
    set gate_name [$gate getName]
    set enable [worst -path_delay max -scene $slow_scene -to [get_pins $gate_name/ENA]]
    # Paths that the macro captures on this clock pin, its other clock left aside
    set captured ""
    foreach path [find_timing_paths -path_delay max -scene $slow_scene \
        -to [get_pins -filter "direction == input" [$inst getName]/*] -group_path_count 10000 -endpoint_path_count 1] {
      if {[get_full_name [get_property $path endpoint_clock_pin]] ne "[$inst getName]/$pin"} continue
      set slack [get_property $path slack]
      if {$captured eq "" || $slack < $captured} {
        set captured $slack
      }
    }
    set room [tcl::mathfunc::min [expr {$enable eq "" ? 1e9 : $enable}] [expr {$captured eq "" ? 1e9 : $captured}]]
    if {$room < $eco_rehang_room} {
      utl::warn FLW 63 [format "%s: launch slack %.1f ps, but only %.1f ps of room on its enable and captures; left in place" \
        $gate_name $launched $room]
      continue
    }
    set gate_clock [$gate findITerm CLK]
    set gate_arrival [clock_arrival [get_pins $gate_name/CLK] clk $corner_slow]
    set macro_clock [clock_arrival [get_pins [$inst getName]/$pin] clk $corner_slow]
    lassign [center $gate] gate_x gate_y
    set from [$gate_clock getNet]
    set candidates {}
    foreach candidate $tree_buffers {
      lassign $candidate buffer x y arrival
      if {$arrival eq "" || abs($x - $gate_x) + abs($y - $gate_y) > $eco_rehang_distance * [$block getDbUnitsPerMicron]} continue
      lappend candidates [list [[$buffer findITerm Y] getNet] [expr {$gate_arrival - $arrival}]]
    }
    # The net above the gate's driver, wherever that driver stands
    set driver ""
    foreach iterm [$from getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set parent_arrival [clock_arrival [get_pins [$driver getName]/A] clk $corner_slow]
      if {$parent_arrival ne ""} {
        lappend candidates [list [[$driver findITerm A] getNet] [expr {$gate_arrival - $parent_arrival}]]
      }
    }
    # The largest gain inside the skew limit if it brings the launch slack to the margin;
    # otherwise the smallest gain that does, outside the limit, since setup must be met
    set needed [expr {$eco_setup_margin - $launched}]
    set best ""
    set best_gain $eco_rehang_min_gain
    foreach candidate $candidates {
      lassign $candidate net gain
      if {$net ne $from && $gain > $best_gain && $macro_clock - $gain >= $earliest} {
        set best $net
        set best_gain $gain
      }
    }
    if {$best eq "" || $best_gain < $needed} {
      set inside $best
      set inside_gain $best_gain
      set best ""
      foreach candidate $candidates {
        lassign $candidate net gain
        if {$net ne $from && $gain >= $needed && ($best eq "" || $gain < $best_gain)} {
          set best $net
          set best_gain $gain
        }
      }
      if {$best eq ""} {
        set best $inside
        set best_gain $inside_gain
      } else {
        utl::warn FLW 77 [format "%s: launch slack %.1f ps needs %.1f ps, more than the skew limit leaves (clock after %.1f ps); moved %.1f ps earlier" \
          $gate_name $launched $needed $earliest $best_gain]
      }
    }
    if {$best eq ""} {
      utl::warn FLW 75 [format "%s: launch slack %.1f ps, but no clock net within %g um or above its driver gains %.0f ps; left in place" \
        $gate_name $launched $eco_rehang_distance $eco_rehang_min_gain]
      continue
    }
    $gate_clock disconnect
    $gate_clock connect $best
    touch $from
    touch $best
    incr rehung
    utl::info FLW 64 [format "%s: launch slack %.1f ps at %s, room %.1f ps; clock moved from %s to %s, %.1f ps earlier" \
      $gate_name $launched $corner_slow $room [$from getName] [$best getName] $best_gain]
  }
}

# 2. Clock drivers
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

# 3. Hold buffers at input ports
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

# 4. Hold buffers out of port paths that miss setup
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
utl::info FLW 68 "$rehung read gates moved up, $resized clock drivers resized, $split split, $buffered hold buffers put in, $unbuffered taken out"

# Legalise the new and resized cells and route the touched nets
eco_place_and_route 9_eco_route
