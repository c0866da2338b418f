# Routed ECO: fixes that place a cell or change a clock connection, and route only the
# nets that they touch
#
# The stage reads the shift round of the swap ECO (9_eco_shift) with the extracted wires
# of the detailed route (the swaps changed no wire), and makes four kinds of edit, each
# chosen by a rule from the timing of that session:
#
# 1. Read gates one level up. A macro read gate hangs two tree levels above the nearest
#    leaf (one for a position bank or the table), so that its macro launches read data
#    early. Where the paths that its macro launches still miss the ECO setup margin at
#    the slow corner, the gate's clock input moves to the net that feeds its driver,
#    provided that the gate's enable and the paths that its macro captures on that clock
#    keep eco_rehang_room of setup slack. On run 8 the force bank pipe[0].u_frc_a launched
#    at 238.8 ps through a gate of 85 ps, whose input slew was 111 ps on a level buffer
#    with eight loads, and missed by 19.4 ps.
# 2. Clock drivers with sharp edges. A buffer or gate that drives register clock pins
#    whose slew at the slow corner is over eco_clock_slew_max is resized to the next cell
#    of eco_clock_upsize; a buffer over eco_clock_split_slew is split instead: a copy of
#    it on the same input takes the half of its loads that lies away from it, along the
#    longer side of their box, and each of the two moves to the centre of its own half.
#    Sign-off holds the clock slew to 60 ps at TT; on run 8 the registers of one leaf
#    read 68.8 ps there and 79.0 ps at SS, and a first ECO that resized that leaf from
#    BUFx12f to BUFx16f left 64.6 ps at TT on 9 of its pins, since most of the slew came
#    from the length of its net. Split with the buffer left where it stood, at the west
#    end of the half that it kept, it still read 62.6 ps at TT on registers 11 to 19 um
#    east of it, while the copy's half read 18 to 21 ps.
# 3. Hold buffers at input ports. Where a path from an input port misses
#    eco_port_hold_margin at either corner, a buffer goes in front of its endpoint pin.
#    On run 8 the scan inputs of two chains reached the first flop 2.9 ps (shift, SS) and
#    2.1 ps (shift, FF) short of hold, with no cell between the port and the flop.
#
# 4. Hold buffers taken out of input port paths that miss setup. Where a path from an
#    input port misses the ECO setup margin at the slow corner and runs through buffers
#    that the flow's hold repair put in (named hold*), such buffers are taken out from the
#    port end for as long as the port's worst hold slack, less the fast-corner delays
#    taken out, stays at eco_unbuffer_hold_margin or more. A buffer costs
#    about twice as much at SS as it gives at FF. On run 8 after the first three edits,
#    ctl_rst_n reached its reset synchroniser through four hold buffers and the input
#    buffer, and sign-off read its setup at SS at -13.5 ps and the flow's hold at FF at
#    +18.3 ps.
#
# Placement then legalises the new and resized cells alone, with every other cell locked,
# the router's incremental mode routes the touched nets globally, their wires are taken
# off, and the detailed router routes them again.
#
# Edits 1 to 3 come first, and edit 4 reads the timing that they leave.
#
# ECO_MODE=edit writes 9_eco_route.odb. ECO_MODE=extract extracts that database's wires
# in a session of its own, which writes only the SPEF, and reports the slack on them.

# Settings of this stage
# Room in ps that a read gate's enable and its macro's captured paths keep after the
# move, against the 70 ps that the move gained in a trial on run 8's database
set eco_rehang_room 100
# Room in ps that a moved read clock keeps inside the skew limit, for the difference
# between the flow's extraction and sign-off's
set eco_rehang_skew_room 5
# Register clock slew at the slow corner above which a clock driver is resized. TT read
# 0.87 times SS on the leaf of u_energy.high[0] (run 8), but 0.90 times on the registers
# of pipe[0].u_pipe.s0_atom_i (59.3 ps at TT, 65.6 ps at SS), so 62 ps at SS stands
# about 4 ps under the 60 ps that sign-off allows at TT.
set eco_clock_slew_max 62
# A buffer whose register clock slew at SS is over this is split in two rather than
# resized: 79.0 ps at SS came down only to 64.6 ps at TT when resized
set eco_clock_split_slew 75
set eco_clock_upsize {
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  ICGx3_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
}
# Hold slack in ps under which a path from an input port gets a buffer: the 5 ps that
# the block keeps for the top level and 5 ps for the difference to sign-off
set eco_port_hold_margin 10
set eco_hold_buffer BUFx2_ASAP7_75t_L
# Hold slack in ps that a port path keeps at the fast corner when hold buffers are taken
# out of it: the 5 ps for the top level. On run 8 sign-off read the port paths' hold at
# FF 5.8 ps (func) and 14.6 ps (shift) better than the flow, whose register-to-register
# figures equalled sign-off's.
set eco_unbuffer_hold_margin 5

source flow/eco_edit.tcl
if {$eco_mode eq "extract"} {
  eco_extract 9_eco_route
  exit
}
if {$eco_mode ne "edit"} {
  utl::error FLW 61 "ECO_MODE is $eco_mode, not edit or extract"
}
eco_open 9_eco_route 9_eco_shift $build/9_eco_extracted.spef

# Worst slack of the paths that find_timing_paths gives, in ps, or "" for none. The
# path objects last only until the next search, so each is read at once.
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

# 1. Read gates
set rehung 0
set latest_register [lindex [register_arrival clk $corner_slow] 3]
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
    set gate_clock [$gate findITerm CLK]
    set driver ""
    foreach iterm [[$gate_clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 62 "$gate_name: its clock driver is no buffer, left in place"
      continue
    }
    set room [tcl::mathfunc::min [expr {$enable eq "" ? 1e9 : $enable}] [expr {$captured eq "" ? 1e9 : $captured}]]
    if {$room < $eco_rehang_room} {
      utl::warn FLW 63 [format "%s: launch slack %.1f ps, but only %.1f ps of room on its enable and captures; left in place" \
        $gate_name $launched $room]
      continue
    }
    # The move takes the driver's delay off the macro's clock; it must leave the macro
    # inside the skew limit of the latest register clock
    set parent [[$driver findITerm A] getNet]
    set driver_input [get_pins [$driver getName]/A]
    set gain [expr {[clock_arrival [get_pins $gate_name/CLK] clk $corner_slow] - [clock_arrival $driver_input clk $corner_slow]}]
    set macro_clock [clock_arrival [get_pins [$inst getName]/$pin] clk $corner_slow]
    set earliest [expr {$latest_register - $skew_limit + $eco_rehang_skew_room}]
    if {$macro_clock - $gain < $earliest} {
      utl::warn FLW 75 [format "%s: launch slack %.1f ps, but its clock would arrive at %.1f ps, before %.1f ps; left in place" \
        $gate_name $launched [expr {$macro_clock - $gain}] $earliest]
      continue
    }
    touch [$gate_clock getNet]
    touch $parent
    $gate_clock disconnect
    $gate_clock connect $parent
    incr rehung
    utl::info FLW 64 [format "%s: launch slack %.1f ps at %s, room %.1f ps; clock moved from %s to %s" \
      $gate_name $launched $corner_slow $room [$driver getName] [$parent getName]]
  }
}

# 2. Clock drivers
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
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a clock buffer: a copy on the same input net drives the half of the loads that
# lies away from the buffer, along the longer side of the loads' box. Each of the two
# then stands at the centre of its own loads.
proc centre_of {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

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
  utl::info FLW 77 [format "%s: setup slack %.1f ps at %s, hold slack %.1f ps; %s taken out, %.1f ps of hold room left" \
    $port_name $setup $corner_slow $hold [join $taken ", "] $room]
}
utl::info FLW 68 "$rehung read gates moved up, $resized clock drivers resized, $split split, $buffered hold buffers put in, $unbuffered taken out"

eco_place_and_route 9_eco_route
