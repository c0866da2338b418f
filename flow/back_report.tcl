# Clock tree and slack reports of the stages after placement

# The divider register, found from the control clock mux through the inverter behind its QN
proc find_divider {} {
  set mux [[ord::get_db_block] findInst u_clock_reset.u_ctl_clock_mux.u_mux]
  set inst $mux
  set pin A1
  while 1 {
    set net [[$inst findITerm $pin] getNet]
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      utl::error FLW 34 "no register drives the control clock mux"
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![string match INV* $master] && ![string match BUF* $master]} {
      utl::error FLW 34 "the control clock mux is driven by [$inst getName] ($master)"
    }
    set pin A
  }
}

# Latest arrival of a clock's rising edge at a pin, at one corner, in ps. Arrivals
# must be up to date (sta::worst_slack_cmd updates them).
proc clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_corner path_clock]} continue
    if {$path_corner ne $corner || $path_clock ne $clock} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Register and macro clock pins, the latter apart, without the divider on its own tap
proc clock_sinks {} {
  set registers {}
  set macros {}
  set divider [get_cells [[find_divider] getName]]
  foreach pin [all_registers -clock_pins] {
    if {[get_cells -of_objects $pin] eq $divider} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::macros} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

# Count, min, mean, max and spread of a clock's arrival at the given pins (registers
# by default) at one corner
proc register_arrival {clock corner {pins ""}} {
  sta::worst_slack_cmd max
  if {$pins eq ""} {
    set pins [lindex [clock_sinks] 0]
  }
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {}
  }
  return [spread $times]
}

# Writes reports/NAME.txt and warns where a budget of the tree is broken
proc report_clock_tree {name} {
  sta::worst_slack_cmd max
  lassign [clock_sinks] registers macros
  set divider_clock [get_pins [[find_divider] getName]/CLK]
  set mux_output [get_pins u_clock_reset.u_ctl_clock_mux.u_mux/Y]
  set misses {}

  set handle [open $::reports/$name.txt w]
  puts $handle "$::design clock tree, latest rising arrival at the clock pins (ps)"
  foreach corner [list $::corner_slow $::corner_fast] {
    puts $handle ""
    puts $handle "corner $corner"
    puts $handle [format "%-12s %6s %8s %8s %8s %8s" pins count min mean max spread]
    foreach {label clock pins} [list clk clk $registers ctl_clk ctl_clk $registers macros clk $macros] {
      set figures [register_arrival $clock $corner $pins]
      if {![llength $figures]} {
        utl::error FLW 35 "no $label clock arrival at $corner"
      }
      puts $handle [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f" $label {*}$figures]
      set arrivals($label) $figures
    }
    set tap [clock_arrival $divider_clock clk $corner]
    set mux [clock_arrival $mux_output ctl_clk $corner]
    set divider [expr {$mux - $tap}]
    set control [expr {[lindex $arrivals(ctl_clk) 3] - $mux}]
    puts $handle [format "divider tap %.1f, divider and mux %.1f, control subtree %.1f" $tap $divider $control]
    if {$corner eq $::corner_fast} {
      puts $handle "(the fast corner takes the slow corner's arrival up to the divider output)"
    }
    if {$corner eq $::corner_slow} {
      foreach {label value limit} [list "divider tap" $tap $::tap_budget "divider and mux" $divider $::divider_budget \
          "control subtree" $control $::control_budget "clk insertion" [lindex $arrivals(clk) 3] $::insertion_limit \
          "ctl_clk insertion" [lindex $arrivals(ctl_clk) 3] $::divided_insertion_limit \
          "clk spread" [lindex $arrivals(clk) 4] $::skew_limit] {
        if {$value > $limit} {
          lappend misses [format "%s %.1f ps over %d ps" $label $value $limit]
        }
      }
    }
  }
  puts $handle ""
  foreach miss $misses {
    puts $handle "over budget: $miss"
    utl::warn FLW 33 "clock tree over budget: $miss"
  }
  close $handle
  report_clock_skew -scenes [list $::corner_slow $::corner_fast] >> $::reports/$name.txt
  return $misses
}

# Slack at each corner, cell count and SLVT share; writes reports/NAME_slack.txt
proc report_slack {name} {
  set handle [open $::reports/${name}_slack.txt w]
  puts $handle "$::design $name, propagated clocks"
  foreach corner [list $::corner_slow $::corner_fast] {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set line [format "corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $total $hold]
    puts $handle $line
    utl::info FLW 43 $line
  }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set line [format "cells %d, SLVT share %.1f %%" $cells [expr {100.0 * $slvt / $cells}]]
  puts $handle $line
  utl::info FLW 43 $line
  close $handle
  if {$slvt > $::slvt_share_max * $cells} {
    utl::error FLW 44 [format "SLVT share %.1f %% is over the cap of %.0f %%" [expr {100.0 * $slvt / $cells}] [expr {100 * $::slvt_share_max}]]
  }
}

# Violations listed in a detailed router report
proc route_violations {file} {
  if {![file exists $file]} {
    utl::error FLW 45 "no router report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Signal nets with two or more pins and no routed wire
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Opens a database with the shift constraints alone. OpenSTA can't unset the functional
# port budgets, which have a reference pin, so a shift stage never reads func.sdc.
proc load_shift_design {input} {
  read_db $input
  set_dont_use $::dont_use_place
  utl::teeStringBegin
  read_sdc sdc/shift.sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|matches nothing|no .* matched).*$} $messages line]} {
    utl::error FLW 37 "shift constraint names nothing: $line"
  }
  source $::platform/setRC.tcl
}
