# Closing rounds of the routed ECO on the extracted wires of the stage before
#
# ECO_MODE=judge times the input with one corner and one mode loaded (ECO_JUDGE_MODE,
# ECO_CORNER), as sign-off does, and writes reports/STAGE_judge_MODE_CORNER.tsv.
# ECO_MODE=edit makes the edits from those tables in a session with both corners, and
# routes the touched nets again. ECO_MODE=extract extracts the result.

# Settings
# Setup slack in ps at SS that a port or register path should keep, as in the ECO stages
set close_setup_margin 10
# Hold in ps that a port path keeps when hold buffers come out: the top level's 5 ps and
# 3 ps for the gap to sign-off's extraction, as for the register hold buffers
set close_port_hold_margin 8
# Hold in ps under which an endpoint gets a buffer: port paths as above, register paths
# the top level's 5 ps and 3 ps for the new wires
set close_port_buffer_margin 10
set close_register_hold_margin 8
# Setup in ps at SS that an endpoint keeps after a hold buffer
set close_hold_setup_room 30
set close_hold_buffer BUFx2_ASAP7_75t_L
# Slew as a share of the pin's limit above which a net's far loads get a buffer of their
# own halfway from the driver, and the loads counted as far: at least this share of the
# worst pin's distance from the driver
set close_slew_share 0.92
set close_far_share 0.75
set close_slew_buffer BUFx12f_ASAP7_75t_L
# Sizing rounds on the register paths under the setup margin
set close_size_rounds 3
# A capture gate's LVT twin may clock its registers this much after the latest register
# clock, which bounds what the skew gains
set close_skew_growth 10

# ECO_PASS 1 makes 9_eco_close from 9_eco_hold, and ECO_PASS 2 makes 9_eco_close2 from
# it, judged again on its own routed wires
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$pass ni {1 2}} {
  utl::error FLW 111 "ECO_PASS is $pass, not 1 or 2"
}
set stage [expr {$pass == 1 ? "9_eco_close" : "9_eco_close2"}]
set input [expr {$pass == 1 ? "9_eco_hold" : "9_eco_close"}]
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "edit"}]

# Hold cells: the repairs' buffers, by instance name
proc hold_cell {name} {
  return [regexp {^(hold|eco_hold_|eco_reg_hold_)[0-9]+$} $name]
}

# The cell of a path point, or "" at a port
proc point_cell {point} {
  set pin [get_property $point pin]
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

# Worst slack in ps, or "" for none. Path objects last only until the next search,
# so each is read at once.
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc judge_file {mode corner} {
  return $::reports/${::stage}_judge_${mode}_$corner.tsv
}

# Judge
if {$eco_mode eq "judge"} {
  source flow/one_corner.tcl
  set mode $::env(ECO_JUDGE_MODE)
  set corner $::env(ECO_CORNER)
  open_one_corner $input $mode $corner
  set handle [open [judge_file $mode $corner].tmp w]
  set ports [concat [all_inputs -no_clocks] [all_outputs]]
  # Setup of the ports and registers under the margin
  foreach path [find_timing_paths -path_delay max -slack_max $close_setup_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    puts $handle [join [list setup_endpoint [get_full_name [get_property $path endpoint]] \
      [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
      [expr {$launch eq "" ? "" : [get_full_name $launch]}] \
      [expr {$capture eq "" ? "" : [get_full_name $capture]}]] \t]
  }
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set setup [find_timing_paths -path_delay max $side $port -group_path_count 1]
    if {[llength $setup]} {
      set slack [get_property [lindex $setup 0] slack]
      # The hold cells of the worst setup path, from the port end
      set cells {}
      foreach point [get_property [lindex $setup 0] points] {
        set cell [point_cell $point]
        if {$cell eq "" || ![hold_cell [get_full_name $cell]]} continue
        if {[get_full_name $cell] ni $cells} {
          lappend cells [get_full_name $cell]
        }
      }
      if {$direction ne "input"} {
        set cells [lreverse $cells]
      }
      puts $handle [join [list setup_port $name [format %.2f $slack] {*}$cells] \t]
    }
    # Worst hold and the delay of each hold cell on that path
    set hold [find_timing_paths -path_delay min $side $port -group_path_count 1]
    if {![llength $hold]} continue
    puts $handle [join [list hold_port $name [format %.2f [get_property [lindex $hold 0] slack]]] \t]
    set arrivals [dict create]
    foreach point [get_property [lindex $hold 0] points] {
      set pin [get_property $point pin]
      set cell [point_cell $point]
      if {$cell eq "" || ![hold_cell [get_full_name $cell]]} continue
      dict set arrivals [get_full_name $cell] [get_property $pin direction] [get_property $point arrival]
    }
    dict for {cell times} $arrivals {
      if {[dict exists $times input] && [dict exists $times output]} {
        puts $handle [join [list hold_delay $name $cell \
          [format %.2f [expr {[dict get $times output] - [dict get $times input]}]]] \t]
      }
    }
  }
  # Endpoints under the hold margins
  foreach path [find_timing_paths -path_delay min -slack_max $close_port_buffer_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set from_port [expr {[get_ports -quiet [get_full_name $start]] ne ""}]
    set slack [get_property $path slack]
    if {!$from_port && $slack >= $close_register_hold_margin} continue
    set endpoint [get_property $path endpoint]
    if {[get_ports -quiet [get_full_name $endpoint]] ne ""} continue
    puts $handle [join [list hold_endpoint [get_full_name $endpoint] [format %.2f $slack] \
      [get_full_name $start]] \t]
  }
  # Pins over the slew margin
  set_max_transition [expr {$close_slew_share * 320}] [current_design]
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators -digits 2
  }
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      puts $handle [join [list slew $pin $slew $limit] \t]
    }
  }
  close $handle
  file rename -force [judge_file $mode $corner].tmp [judge_file $mode $corner]
  exit
}

source flow/eco_edit.tcl
if {$eco_mode eq "extract"} {
  eco_extract $stage
  exit
}
if {$eco_mode ne "edit"} {
  utl::error FLW 90 "ECO_MODE is $eco_mode, not judge, edit or extract"
}

# The judges' tables
set judged {func_SS func_TT func_FF shift_SS shift_TT shift_FF}
set tables [dict create]
foreach name $judged {
  lassign [split $name _] mode corner
  set file [judge_file $mode $corner]
  if {![file exists $file]} {
    utl::error FLW 91 "$file is missing"
  }
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    set kind [lindex $fields 0]
    switch $kind {
      setup_port - setup_endpoint - hold_port - hold_delay - hold_endpoint - slew {}
      default {
        utl::error FLW 92 "$file: line not understood: $line"
      }
    }
    dict lappend tables $name $fields
  }
  close $handle
}

proc entries {name kind} {
  return [lsearch -all -inline -index 0 [dict get $::tables $name] $kind]
}

eco_open $stage $input $build/${input}_extracted.spef

proc db_inst {name} {
  return [sta::sta_to_db_inst [get_cells $name]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Takes a buffer out in the database. The net on the port side, or else the driver's,
# keeps the buffer's driver and loads and is routed again. The resizer's remove_buffers
# stops here with GRT-0703 once global routing is incremental.
proc unbuffer {name {route 1}} {
  set inst [db_inst $name]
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
  set from [$input getNet]
  set to [$output getNet]
  if {[llength [$from getBTerms]] && [llength [$to getBTerms]]} {
    utl::error FLW 105 "$name joins two ports"
  }
  set keep [expr {[llength [$to getBTerms]] ? $to : $from}]
  set gone [expr {$keep eq $to ? $from : $to}]
  $input disconnect
  $output disconnect
  foreach iterm [$gone getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gone
  if {$route} {
    touch $keep
  }
}

# 1. Hold buffers out of port paths that miss setup
# A port under the setup margin at SS alone loses hold cells, tried from the port end,
# while its worst hold path in each mode and corner alone keeps close_port_hold_margin,
# each cell taken with its delay on that path. A cell that does not fit is passed over,
# since a later one can be smaller. A cell off that path counts with its largest delay on
# the others.
set unbuffered 0
foreach entry [entries func_SS setup_port] {
  set cells [lassign $entry kind port setup]
  if {$setup >= $close_setup_margin || ![llength $cells]} continue
  set rooms [dict create]
  set delays [dict create]
  set largest [dict create]
  foreach name $judged {
    foreach hold [entries $name hold_port] {
      if {[lindex $hold 1] eq $port} {
        dict set rooms $name [expr {[lindex $hold 2] - $close_port_hold_margin}]
      }
    }
    foreach delay [entries $name hold_delay] {
      lassign $delay kind delay_port cell value
      if {$delay_port ne $port} continue
      dict set delays $name $cell $value
      if {![dict exists $largest $cell] || $value > [dict get $largest $cell]} {
        dict set largest $cell $value
      }
    }
  }
  if {![dict size $rooms]} continue
  set taken {}
  foreach cell $cells {
    if {![dict exists $largest $cell]} break
    set fits 1
    dict for {name room} $rooms {
      set delay [expr {[dict exists $delays $name $cell] ? [dict get $delays $name $cell] : [dict get $largest $cell]}]
      if {$delay > $room} {
        set fits 0
      }
    }
    if {!$fits} continue
    dict for {name room} $rooms {
      set delay [expr {[dict exists $delays $name $cell] ? [dict get $delays $name $cell] : [dict get $largest $cell]}]
      dict set rooms $name [expr {$room - $delay}]
    }
    lappend taken $cell
  }
  set room [tcl::mathfunc::min {*}[dict values $rooms]]
  if {![llength $taken]} {
    utl::warn FLW 93 [format "%s: setup slack %.1f ps at SS, %d hold cells, none can come out (hold room %.1f ps)" \
      $port $setup [llength $cells] $room]
    continue
  }
  foreach cell $taken {
    unbuffer $cell
  }
  incr unbuffered [llength $taken]
  utl::info FLW 94 [format "%s: setup slack %.1f ps at SS; %s taken out, %.1f ps of hold room left" \
    $port $setup [join $taken ", "] $room]
}

# 2. Register setup by sizing
# A clk to clk endpoint under the setup margin at SS alone gets SLVT twins and larger
# cells of the same function on its worst path, one at a time, each kept only if the
# endpoint's slack improves and the worst of the judged endpoints under the margin does
# not fall. Hold cells keep their size. A cell that leaves
# a hold path through it (a register: into it) under the register margin at either
# corner goes back.
proc sizes {master} {
  if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(L|SL|R)$} $master -> base drive vt]} {
    return {}
  }
  set current [$::db findMaster $master]
  set area [expr {[$current getWidth] * [$current getHeight]}]
  set pins [lsort [lmap mterm [$current getMTerms] {$mterm getName}]]
  set larger {}
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^[string map {. \\.} $base](x\[0-9p\]+f?)_ASAP7_75t_${vt}\$" $name]} continue
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
      if {[get_lib_cells -quiet */$name] eq ""} continue
      set barred 0
      foreach pattern $::dont_use_place {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred} continue
      set other_area [expr {[$other getWidth] * [$other getHeight]}]
      if {$other_area > $area} {
        lappend larger [list $name $other_area]
      }
    }
  }
  return [lmap entry [lsort -real -index 1 $larger] {lindex $entry 0}]
}

# The worst setup at SS over the judged register endpoints
proc judged_setup {} {
  set least 1e9
  foreach entry [entries func_SS setup_endpoint] {
    lassign $entry kind endpoint slack start launch capture
    if {$launch ne "clk" || $capture ne "clk"} continue
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} continue
    set slack [worst -path_delay max -scene $::slow_scene -to $pin]
    if {$slack ne "" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

source flow/eco_swap.tcl
set db [ord::get_db]
set sized [dict create]
for {set round 1} {$round <= $close_size_rounds} {incr round} {
  set count 0
  foreach entry [entries func_SS setup_endpoint] {
    lassign $entry kind endpoint slack start launch capture
    if {$launch ne "clk" || $capture ne "clk"} continue
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} continue
    set now [worst -path_delay max -scene $slow_scene -to $pin]
    if {$now eq "" || $now >= $close_setup_margin} continue
    set path [lindex [find_timing_paths -path_delay max -scene $slow_scene -to $pin -group_path_count 1] 0]
    set cells {}
    foreach point [get_property $path points] {
      set cell [point_cell $point]
      if {$cell eq ""} continue
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|ICG|DLL|DHL|fake)} $master] || [hold_cell [get_full_name $cell]]} continue
      if {[get_full_name $cell] ni $cells} {
        lappend cells [get_full_name $cell]
      }
    }
    foreach name $cells {
      set master [get_property [get_cells $name] ref_name]
      # A register takes its SLVT twin only, a combinational cell a larger size
      if {[string match SDF* $master]} {
        set targets [twin $master L SL]
      } else {
        set targets [concat [twin $master L SL] [sizes $master]]
      }
      foreach target $targets {
        if {[string match *BUF* $target] && ![string match *BUF* $master]} continue
        set before [worst -path_delay max -scene $slow_scene -to $pin]
        set others [judged_setup]
        replace_cell [get_cells $name] $target
        set after [worst -path_delay max -scene $slow_scene -to $pin]
        if {$after > $before + 0.1 && [judged_setup] >= [tcl::mathfunc::min $others $close_setup_margin] - 0.1} {
          if {![dict exists $sized $name]} {
            dict set sized $name $master
          }
          incr count
          utl::info FLW 95 [format "round %d, %s: %s to %s, %.1f to %.1f ps at SS" \
            $round $endpoint $name $target $before $after]
          break
        }
        replace_cell [get_cells $name] $master
      }
    }
  }
  if {$count == 0} break
}
set reverted 0
dict for {name master} $sized {
  if {[string match SDF* $master]} {
    set cell_pins [get_pins [list $name/D $name/SI]]
  } else {
    set cell_pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  }
  set hold [worst -path_delay min -scene $fast_scene -through $cell_pins]
  set hold_slow [worst -path_delay min -scene $slow_scene -through $cell_pins]
  if {($hold ne "" && $hold < $close_register_hold_margin) || ($hold_slow ne "" && $hold_slow < $close_register_hold_margin)} {
    replace_cell [get_cells $name] $master
    incr reverted
    utl::warn FLW 96 [format "%s: back to %s, hold %s ps at FF" $name $master $hold]
    continue
  }
  set inst [db_inst $name]
  lappend moved $inst
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
utl::info FLW 97 "[expr {[dict size $sized] - $reverted}] cells sized up, $reverted back"

# 2b. The LVT twin of a capture gate (second pass)
# A clk to clk register endpoint still under the setup margin at SS gives the gate that
# clocks it its LVT twin, which clocks its registers about 7 ps later at SS and 3 ps at
# FF (run 14's record). The twin has the same footprint and pins, so no wire changes and
# the session's timing after the swap is exact. The swap stays only if the endpoint
# improves, the worst judged endpoint under the margin does not fall, and every register
# behind the gate keeps the setup margin at SS on the paths that it launches, the hold
# margin at SS and FF on the paths that it captures, and a clock no more than
# close_skew_growth after the latest register clock. A port that those registers capture
# keeps the port margin in every judged mode and corner, with the clock's measured move
# taken off the judges' figures, since the session's fast corner gives the control clock
# the slow latency and loads one mode only. Between registers, shift mode times the same
# scan-in paths, and TT lies between SS and FF. It runs in the second pass only, after
# the first pass's sizing and hold rounds have settled the paths that it is judged on.
proc gate_registers {gate} {
  return [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction == input"]
}
# The port hold in ps of each judged mode and corner, by port
set port_holds [dict create]
foreach name $judged {
  foreach hold [entries $name hold_port] {
    dict set port_holds [lindex $hold 1] $name [lindex $hold 2]
  }
}
# The reason why a gate's registers refuse the swap, or "" when they keep every margin.
# port_slow and port_fast are the clock's move at SS (for SS and TT) and at FF.
proc registers_ok {clock_pins latest port_slow port_fast} {
  global slow_scene fast_scene close_setup_margin close_register_hold_margin corner_slow
  global close_port_hold_margin close_skew_growth port_holds
  sta::worst_slack_cmd max
  foreach clock_pin $clock_pins {
    set cell [get_full_name [get_cells -of_objects $clock_pin]]
    if {![string match SDF* [get_property [get_cells $cell] ref_name]]} {
      return "$cell is not a scan register"
    }
    set arrival [clock_arrival $clock_pin clk $corner_slow]
    if {$arrival eq "" || $arrival > $latest + $close_skew_growth} {
      return [format "%s clock at %.1f ps passes the latest register (%.1f ps) by more than %.0f ps" \
        $cell $arrival $latest $close_skew_growth]
    }
    set launched [worst -path_delay max -scene $slow_scene -from $clock_pin]
    if {$launched ne "" && $launched < $close_setup_margin} {
      return [format "%s launches at %.1f ps of setup" $cell $launched]
    }
    set data [get_pins [list $cell/D $cell/SI]]
    foreach scene [list $slow_scene $fast_scene] {
      set paths [find_timing_paths -path_delay min -scene $scene -to $data -group_path_count 1]
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      set launch [get_property $path startpoint_clock]
      if {$launch ne "" && [get_full_name $launch] ne "clk"} {
        return "$cell captures from [get_full_name $launch]"
      }
      if {[get_property $path slack] < $close_register_hold_margin} {
        return [format "%s captures at %.1f ps of hold" $cell [get_property $path slack]]
      }
      # A port that the register captures keeps the port margin in every judged mode
      # and corner
      set ports {}
      foreach port_path [find_timing_paths -path_delay min -scene $scene -from [all_inputs -no_clocks] \
          -to $data -group_path_count 100 -endpoint_path_count 100] {
        lappend ports [get_full_name [get_property $port_path startpoint]]
      }
      foreach port [lsort -unique $ports] {
        if {![dict exists $port_holds $port]} continue
        dict for {name hold} [dict get $port_holds $port] {
          set taken [expr {[string match *_FF $name] ? $port_fast : $port_slow}]
          if {$hold - $taken < $close_port_hold_margin} {
            return [format "%s captures from %s at %.1f ps of hold (%s)" $cell $port $hold $name]
          }
        }
      }
    }
  }
  return ""
}
set latest_register [lindex [register_arrival clk $corner_slow] 3]
set candidates {}
foreach entry [entries func_SS setup_endpoint] {
  lassign $entry kind endpoint slack start launch capture
  if {$launch ne "clk" || $capture ne "clk"} continue
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} continue
  set now [worst -path_delay max -scene $slow_scene -to $pin]
  if {$now eq "" || $now >= $close_setup_margin} continue
  set cell [get_full_name [get_cells -of_objects $pin]]
  set clock_net [get_nets -of_objects [get_pins $cell/CLK]]
  set gate [get_cells -quiet -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
  if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} continue
  set gate_name [get_full_name $gate]
  if {[lsearch -exact -index 0 $candidates $gate_name] >= 0} continue
  lappend candidates [list $gate_name $endpoint $now]
}
set twinned {}
if {$pass == 2} {
  foreach candidate $candidates {
    lassign $candidate gate_name endpoint now
    set master [get_property [get_cells $gate_name] ref_name]
    set target [twin $master SL L]
    if {$target eq ""} continue
    set pin [get_pins $endpoint]
    set before [worst -path_delay max -scene $slow_scene -to $pin]
    set others [judged_setup]
    set clock_pin [lindex [gate_registers $gate_name] 0]
    sta::worst_slack_cmd max
    set arrivals [lmap corner [list $corner_slow $corner_fast] {clock_arrival $clock_pin clk $corner}]
    replace_cell [get_cells $gate_name] $target
    set after [worst -path_delay max -scene $slow_scene -to $pin]
    sta::worst_slack_cmd max
    lassign [lmap corner [list $corner_slow $corner_fast] arrival $arrivals {
      expr {[clock_arrival $clock_pin clk $corner] - $arrival}
    }] later_slow later_fast
    set reason ""
    if {$after <= $before + 0.1} {
      set reason [format "setup %.1f ps after it" $after]
    } elseif {[judged_setup] < [tcl::mathfunc::min $others $close_setup_margin] - 0.1} {
      set reason "another judged endpoint falls"
    } else {
      set reason [registers_ok [gate_registers $gate_name] $latest_register $later_slow $later_fast]
    }
    if {$reason ne ""} {
      replace_cell [get_cells $gate_name] $master
      utl::warn FLW 114 [format "%s: setup %.1f ps at SS; gate %s keeps %s: %s" $endpoint $before $gate_name $master $reason]
      continue
    }
    lappend twinned $gate_name
    utl::info FLW 115 [format "%s: setup %.1f to %.1f ps at SS; gate %s from %s to %s, %.1f ps later at SS, %.1f ps at FF" \
      $endpoint $before $after $gate_name $master $target $later_slow $later_fast]
  }
}

# 3. Hold buffers at endpoints under the margins in any mode and corner alone, where the
# endpoint keeps close_hold_setup_room at SS
set short [dict create]
foreach name $judged {
  foreach entry [entries $name hold_endpoint] {
    lassign $entry kind endpoint slack start
    if {![dict exists $short $endpoint] || $slack < [lindex [dict get $short $endpoint] 0]} {
      dict set short $endpoint [list $slack $name $start]
    }
  }
}
set buffered 0
dict for {endpoint record} $short {
  lassign $record slack name start
  set pin [get_pins $endpoint]
  set setup [worst -path_delay max -scene $slow_scene -to $pin]
  if {$setup ne "" && $setup < $close_hold_setup_room} {
    utl::warn FLW 98 [format "%s: hold slack %.1f ps (%s), but setup slack %.1f ps at SS; no buffer" \
      $endpoint $slack $name $setup]
    continue
  }
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
  set box [[$iterm getInst] getBBox]
  touch [$iterm getNet]
  incr buffered
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $close_hold_buffer -load_pins [list $pin] \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name eco_close_hold_$buffered -net_name eco_close_hold_net_$buffered]]
  lappend moved $buffer
  foreach net_iterm [$buffer getITerms] {
    touch [$net_iterm getNet]
  }
  utl::info FLW 99 [format "%s: hold slack %.1f ps (%s, from %s), setup %s ps at SS, buffer %s" \
    $endpoint $slack $name $start $setup [$buffer getName]]
}

# 4. Far loads of nets over the slew margin
# The loads of a net at least close_far_share of the worst pin's distance from the driver
# take a buffer halfway between the driver and their centre, which halves the wire that
# each driver sees. An output port over the margin gets a larger driver.
set over [dict create]
set ports_over [dict create]
foreach name $judged {
  foreach entry [entries $name slew] {
    lassign $entry kind pin_name slew limit
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      if {![dict exists $ports_over $pin_name] || $slew > [lindex [dict get $ports_over $pin_name] 0]} {
        dict set ports_over $pin_name [list $slew $name]
      }
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $over $net] || $slew > [lindex [dict get $over $net] 1]} {
      dict set over $net [list $pin_name $slew $name]
    }
  }
}
set split 0
set dbu [$block getDbUnitsPerMicron]
dict for {net_name record} $over {
  lassign $record worst_pin slew name
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 100 "$net_name: slew $slew ps at $worst_pin ($name), no single driving cell; left"
    continue
  }
  lassign [center [sta::sta_to_db_inst [get_cells -of_objects $driver]]] driver_x driver_y
  set loads {}
  set worst_distance 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [center [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {[get_full_name $pin] eq $worst_pin} {
      set worst_distance $distance
    }
    lappend loads [list $pin $x $y $distance]
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load pin x y distance
    if {$distance < $close_far_share * $worst_distance} continue
    lappend far $pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {![llength $far] || [llength $far] == [llength $loads]} {
    utl::warn FLW 101 "$net_name: slew $slew ps at $worst_pin ($name), [llength $far] of [llength $loads] loads far; left"
    continue
  }
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
  incr split
  touch [sta::sta_to_db_net $net]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $close_slew_buffer -load_pins $far \
    -location [list $x $y] -buffer_name eco_close_slew_$split -net_name eco_close_slew_net_$split]]
  lappend moved $buffer
  foreach net_iterm [$buffer getITerms] {
    touch [$net_iterm getNet]
  }
  utl::info FLW 102 [format "%s: slew %.1f ps at %s (%s); %d of %d loads to %s at (%.1f, %.1f) um" \
    $net_name $slew $worst_pin $name [llength $far] [llength $loads] [$buffer getName] $x $y]
}

# An output port over the margin gets a driver of at least twice the drive
proc drive {master} {
  if {![regexp {x([0-9]+)(p([0-9]+))?f?_ASAP7} $master -> whole - fraction]} {
    return 0
  }
  return [expr {$fraction eq "" ? $whole : "$whole.$fraction"}]
}
set resized 0
dict for {port_name record} $ports_over {
  lassign $record slew name
  set driver [get_pins -quiet -of_objects [get_nets $port_name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 106 "$port_name: slew $slew ps ($name), no single driving cell; left"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set target ""
  foreach candidate [sizes $master] {
    if {[drive $candidate] >= 2 * [drive $master]} {
      set target $candidate
      break
    }
  }
  if {$target eq ""} {
    utl::warn FLW 107 "$port_name: slew $slew ps ($name), driver [get_full_name $cell] ($master) has no larger size; left"
    continue
  }
  replace_cell $cell $target
  set inst [sta::sta_to_db_inst $cell]
  lappend moved $inst
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  incr resized
  utl::info FLW 108 [format "%s: slew %.1f ps (%s), driver %s from %s to %s" \
    $port_name $slew $name [get_full_name $cell] $master $target]
}

utl::info FLW 104 "$unbuffered hold cells out of port paths, [llength $twinned] gates on their LVT twin, $buffered hold buffers in, $split nets split for slew, $resized port drivers resized"

eco_place_and_route $stage
