# Insertion delay and skew of the clock tree at each corner (DATABASE=... openroad -no_init -exit)

source flow/settings.tcl
source flow/libraries.tcl
if {[file exists flow/settings_back.tcl]} {
  source flow/settings_back.tcl
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Gates whose enable is tied high pass the clock only without the kit's arc condition.
# KIT_GATE_ARCS=1 keeps the condition, for the self-test.
if {![setting KIT_GATE_ARCS 0]} {
  source flow/icg_arcs.tcl
}

set database [setting DATABASE "$::env(BUILD_DIR)/final.odb"]
set report [setting REPORT "[file dirname $database]/reports/clock_report.txt"]
set corners [setting CORNERS {SS TT FF}]
set work [setting WORK_DIR "[file dirname $report]/clock_report"]
set spef [setting SPEF ""]

# Limits (ps)
set insertion_max [setting INSERTION_MAX_PS 350]
set skew_max [setting SKEW_MAX_PS 80]
set divided_max [setting DIVIDED_MAX_PS 420]
set tap_max [setting TAP_MAX_PS 130]
set divider_max [setting DIVIDER_MAX_PS 140]
set subtree_max [setting SUBTREE_MAX_PS 150]

set divider_pins u_clock_reset.divider*/CLK
set mux_output u_clock_reset.u_ctl_clock_mux.u_mux/Y

proc load {corner} {
  set_thread_count $::threads
  read_db $::database
  source $::platform/liberty_suppressions.tcl
  foreach vt $::vts {
    foreach lib [cell_libraries $corner $vt] {
      read_liberty $lib
    }
  }
  foreach lib [macro_libraries] {
    read_liberty $lib
  }
  read_sdc sdc/func.sdc
  source $::platform/setRC.tcl
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Whether the clock port's own net still reaches flops, as before the tree
proc tree_built {} {
  foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match {*DFF*} $master] || [string match {SDF*} $master])} {
      return 0
    }
  }
  return 1
}

if {![info exists ::env(CORNER)]} {

  # One session per corner
  # A generated clock's latency mixes the corners when several are loaded in one session,
  # so each corner is measured alone and this session only gathers the figures.
  set misses {}
  if {![file exists $database]} {
    lappend misses "$database does not exist"
  } elseif {$spef ne "" && ![file exists $spef]} {
    lappend misses "$spef does not exist"
  }

  # Parasitics, once for every corner, since the kit has one set of layer RC
  file mkdir $work
  if {![llength $misses] && $spef eq ""} {
    load $corner_slow
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    # Nets of an ideal clock get no estimate, so the clocks are propagated first
    if {[tree_built]} {
      set_propagated_clock [all_clocks]
    }
    set method [setting PARASITICS [expr {$routed ? "global_routing" : "placement"}]]
    if {$method eq "global_routing"} {
      global_route -allow_congestion
    }
    set spef $work/estimated.spef
    estimate_parasitics -$method -spef_file $spef
    set parasitics "estimated from [string map {_ " "} $method]"
  } else {
    set parasitics "SPEF $spef"
  }

  set results {}
  foreach corner $corners {
    if {[llength $misses]} {
      break
    }
    set log $work/$corner.log
    set figures $work/$corner.tcl
    file delete $figures
    set command [list env CORNER=$corner SPEF=$spef FIGURES=$figures DATABASE=$database \
      openroad -no_init -exit [info script] > $log 2>@1]
    if {[catch {exec {*}$command} message] || ![file exists $figures]} {
      lappend misses "corner $corner: the session stopped, see $log"
      continue
    }
    set handle [open $figures]
    dict set results $corner [read $handle]
    close $handle
  }

  # Table
  lappend lines "$design clock tree of clk, propagated, parasitics $parasitics"
  lappend lines "database $database"
  lappend lines "late arrival of the rising edge at each clock pin, macros included, from the edge at the clk port's driver"
  lappend lines "skew between late arrivals; with OCV, the latest late arrival less the earliest early one"
  lappend lines ""
  lappend lines [format "%-6s %6s %8s %8s %8s %9s %9s %8s %8s %8s %8s" corner sinks "min ps" "max ps" "skew ps" "with OCV" \
    "macros ps" "tap ps" "divider" "subtree" "ctl_clk"]
  dict for {corner figures} $results {
    foreach text [dict get $figures problems] {
      lappend misses "corner $corner: $text"
    }
    if {![dict exists $figures latest]} {
      continue
    }
    dict with figures {
      lappend lines [format "%-6s %6d %8.1f %8.1f %8.1f %9.1f %9.1f %8.1f %8.1f %8.1f %8.1f" $corner $sinks $earliest $latest \
        [expr {$latest - $earliest}] [expr {$latest - $early_earliest}] $macro_latest $tap $divider $subtree $control_latest]
      foreach {figure value limit} [list "insertion delay" $latest $insertion_max "skew" [expr {$latest - $earliest}] $skew_max \
                                    "ctl_clk insertion delay" $control_latest $divided_max "trunk tap to the divider" $tap $tap_max \
                                    "divider and mux" $divider $divider_max "control subtree" $subtree $subtree_max] {
        if {$value > $limit} {
          lappend misses [format "corner %s: %s %.1f ps is over %s ps" $corner $figure $value $limit]
        }
      }
    }
  }
  lappend lines ""
  lappend lines "limits: insertion $insertion_max ps, skew $skew_max ps, ctl_clk $divided_max ps,\
    tap $tap_max ps, divider and mux $divider_max ps, control subtree $subtree_max ps"
  dict for {corner figures} $results {
    if {[dict exists $figures latest]} {
      lappend lines "$corner: latest sink [dict get $figures latest_pin], earliest [dict get $figures earliest_pin],\
        [dict get $figures control_sinks] sinks of ctl_clk"
    }
  }
  dict for {corner figures} $results {
    if {[dict exists $figures latest]} {
      dict with figures {
        lappend lines [format "figures %s insertion_ps %.1f skew_ps %.1f ctl_clk_ps %.1f tap_ps %.1f divider_ps %.1f subtree_ps %.1f" \
          $corner $latest [expr {$latest - $earliest}] $control_latest $tap $divider $subtree]
      }
    }
  }

  set verdict "clock insertion and skew: [expr {[llength $misses] ? "FAIL" : "PASS"}]"
  file mkdir [file dirname $report]
  set handle [open $report w]
  foreach line $lines {
    puts $handle $line
    puts $line
  }
  foreach text $misses {
    puts $handle "FAIL: $text"
    puts "FAIL: $text"
  }
  puts $handle $verdict
  puts $verdict
  close $handle
  exit [expr {[llength $misses] ? 1 : 0}]
}

# One corner
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc write_figures {figures} {
  set handle [open $::env(FIGURES) w]
  puts $handle $figures
  close $handle
}

set corner $::env(CORNER)
load $corner
read_spef $spef
if {![tree_built]} {
  write_figures [dict create problems [list "no clock tree in $database"]]
  exit 0
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Sinks: register clock pins and every clock pin of a macro, clock gates aside
set sinks [all_registers -clock_pins]
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [get_cells [$inst getName]]
  }
}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    if {$pin ni $sinks} {
      lappend sinks $pin
    }
  }
}

set problems {}

# Every clock net must carry parasitics, which a SPEF written with ideal clocks lacks
set handle [open $spef]
set annotated {}
set name_map {}
while {[gets $handle line] >= 0} {
  if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
    dict set name_map $index $name
  } elseif {[regexp {^\*D_NET (\S+)} $line -> name]} {
    if {[dict exists $name_map $name]} {
      set name [dict get $name_map $name]
    }
    dict set annotated [string map {\\ {}} $name] 1
  }
}
close $handle
set bare {}
set names [lsort -unique [lmap net [get_nets -of_objects $sinks] {get_full_name $net}]]
lappend names [string map {\\ {}} [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
foreach name $names {
  if {![dict exists $annotated $name]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  lappend problems "[llength $bare] clock nets have no parasitics in $spef, [lindex $bare 0] first"
}

set divider [get_pins -quiet $divider_pins]
if {[llength $divider] != 1} {
  lappend problems "[llength $divider] pins match $divider_pins"
}
set mux [get_pins -quiet $mux_output]
if {[llength $mux] != 1} {
  lappend problems "no pin $mux_output"
}

set core {}
set control {}
set unclocked {}
set macro_latest 0.0
set core_early 1e30
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || [get_full_name $pin] in [get_full_name $divider]} {
    continue
  }
  set clocks [clock_names $pin]
  set time [arrival $pin]
  if {![llength $clocks] || ![string is double -strict $time] || abs($time) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {"ctl_clk" in $clocks} {
    lappend control [list [arrival $pin] [get_full_name $pin]]
  } elseif {"clk" in $clocks} {
    lappend core [list [arrival $pin] [get_full_name $pin]]
    set core_early [expr {min($core_early, [early_arrival $pin])}]
    if {$cell in $macro_cells} {
      set macro_latest [expr {max($macro_latest, [arrival $pin])}]
    }
  }
}
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] clock pins have no clock arrival, [lindex $unclocked 0] first"
}
if {![llength $core]} {
  lappend problems "no sink of clk"
}
if {![llength $control]} {
  lappend problems "no sink of ctl_clk"
}
if {[llength $problems]} {
  write_figures [dict create problems $problems]
  exit 0
}

# Divider path in its budget parts
set tap [arrival $divider]
set mux_arrival [arrival $mux]
set core [lsort -real -index 0 $core]
set control [lsort -real -index 0 $control]
set control_latest [lindex $control end 0]

write_figures [dict create \
  sinks [llength $core] \
  earliest [lindex $core 0 0] \
  earliest_pin [lindex $core 0 1] \
  latest [lindex $core end 0] \
  latest_pin [lindex $core end 1] \
  early_earliest $core_early \
  macro_latest $macro_latest \
  tap $tap \
  divider [expr {$mux_arrival - $tap}] \
  subtree [expr {$control_latest - $mux_arrival}] \
  control_latest $control_latest \
  control_sinks [llength $control] \
  problems {}]
