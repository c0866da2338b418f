# Clock tree, then repair at the slow and fast corners

set fast_corner 1
source flow/settings_back.tcl
source flow/icg_arcs.tcl
source flow/open.tcl
source flow/back_report.tcl
load_design $build/6_place.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc move_pins {pins net} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# Whether a gate's output drives a macro pin of the given name
proc drives_pin {gate pin_name} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin_name && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Whether a clock net lies below the root net through buffers only
proc below {net root} {
  while {$net ne $root} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

proc add_buffer {master name x y input} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_y]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# Macro clock gates off the clock
# The builder would put the macros on a tree of their own, clocked well ahead of the
# registers, so their gates are hung on the register tree after it is built.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gate [$driver getInst]
    if {[lsearch -exact $macro_gates $gate] >= 0} continue
    [$gate findITerm CLK] disconnect
    lappend macro_gates $gate
  }
}
utl::info FLW 30 "[llength $macro_gates] macro clock gates taken off the clock"

# Register clock gates split by location
# Synthesis gives one gate to each enable, up to 434 registers across a pipeline. A gate
# with more than the split limit becomes copies with the same enable, one for each group
# of nearby registers, found by halving along the longer side until each group has at
# most limit registers within a box of side extent (in database units).
proc split_sinks {sinks limit extent} {
  if {![llength $sinks]} {
    return {}
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && max($width, $height) <= $extent)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit $extent] \
    [split_sinks [lrange $sorted $half end] $limit $extent]]
}
set group_extent [expr {round($gate_group_extent * $dbu)}]

set split_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [lsearch -exact $macro_gates $gate] >= 0} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
  set groups [split_sinks $sinks $gate_split_limit $group_extent]
  if {[llength $groups] == 1} continue
  incr split_gates
  set copy 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$copy == 0} {
      $gate setLocation $x $y
    } else {
      set name [$gate getName]_split$copy
      set twin [odb::dbInst_create $block [$gate getMaster] $name]
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$twin findITerm GCLK] connect $net
      move_pins [lmap sink $group {lindex $sink 0}] $net
      incr gate_copies
    }
    incr copy
  }
}
utl::info FLW 39 "$split_gates register clock gates split, $gate_copies copies added"

# Ungated registers behind always-enabled gates
# Each group of nearby ungated registers and latches gets a gate of the register gates'
# cell with its enables tied high, so that every register stands one gate below a leaf
# and the gate's delay tracks at every corner. Without it, gated registers came one
# gate delay (35 ps at SS) after ungated ones.
set leaf_gate_count 0
if {$leaf_gates} {
  set control_net [[$block findInst u_clock_reset.u_ctl_clock_mux.u_mux] findITerm Y]
  set control_net [$control_net getNet]
  foreach source [list [[$block findBTerm clk] getNet] $control_net] {
    set sinks {}
    foreach iterm [$source getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![string match SDFH* [$master getName]] && ![string match DLL* [$master getName]]} continue
      lassign [center [$iterm getInst]] x y
      lappend sinks [list $iterm $x $y]
    }
    foreach group [split_sinks $sinks $gate_split_limit $group_extent] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name clock_leaf_gate_$leaf_gate_count
      set gate [odb::dbInst_create $block [$db findMaster $register_gate_cell] $name]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] ${name}_tie]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set high [odb::dbNet_create $block ${name}_enable]
      [$tie findITerm [lindex $tie_high 1]] connect $high
      [$gate findITerm ENA] connect $high
      [$gate findITerm SE] connect $high
      [$gate findITerm CLK] connect $source
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      move_pins [lmap sink $group {lindex $sink 0}] $net
      incr leaf_gate_count
    }
  }
}
utl::info FLW 74 "$leaf_gate_count always-enabled gates put in front of ungated registers"

# Register clock gates drive their registers directly
# The builder leaves the gates' output nets alone, so its sinks are the gates' clock pins.
set gate_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [lsearch -exact $macro_gates $gate] >= 0} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  if {![$gate swapMaster [$db findMaster $register_gate_cell]]} {
    utl::error FLW 55 "[$gate getName] does not take the cell $register_gate_cell"
  }
  lappend gate_nets [$output getName]
}
utl::info FLW 56 "[llength $gate_nets] register clock gates drive their registers directly"

# Divider branch
# The divider, its inverter and the control clock mux move to the middle of the control
# registers and leave the clock while the tree is built, so that the builder does not
# balance the divider against the registers. The divider and inverter are upsized.
set clock_mux [$block findInst u_clock_reset.u_ctl_clock_mux.u_mux]
set divider [find_divider]
set inverter [[driver_of [[$clock_mux findITerm A1] getNet]] getInst]
utl::info FLW 31 "divider register [$divider getName], inverter [$inverter getName]"
set sum_x 0
set sum_y 0
set count 0
foreach iterm [[[$clock_mux findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set control_x [expr {$sum_x / $count}]
set control_y [expr {$sum_y / $count}]
foreach inst [list $divider $inverter $clock_mux] {
  $inst setLocation $control_x $control_y
}
$divider swapMaster [$db findMaster $divider_register]
if {$inverter ne $divider} {
  $inverter swapMaster [$db findMaster $divider_inverter]
}
set tap_pins [list [$divider findITerm CLK] [$clock_mux findITerm B1]]
foreach iterm $tap_pins {
  $iterm disconnect
}

# Trunk from the clk pin to the core centre
# The first buffer also drives the divider's tap.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [expr {max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin])}]
set end_x [expr {([$core xMin] + [$core xMax]) / 2}]
set end_y [expr {([$core yMin] + [$core yMax]) / 2}]

set tree_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_pins $iterm
  }
}
set trunk_nets [list $port_net]
set net $port_net
for {set step 0} {$step <= $trunk_segments} {incr step} {
  set x [expr {round($start_x + ($end_x - $start_x) * $step / double($trunk_segments))}]
  set y [expr {round($start_y + ($end_y - $start_y) * $step / double($trunk_segments))}]
  set net [add_buffer $trunk_buffer clock_trunk_$step $x $y $net]
  lappend trunk_nets $net
}
set core_net $net
move_pins $tree_pins $core_net

# Wide rule on the trunk
set widths {}
set spacings {}
foreach name $trunk_ndr_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend widths $name [expr {$trunk_ndr_scale * [$layer getWidth] / double($dbu)}]
  lappend spacings $name [expr {$trunk_ndr_scale * [$layer getSpacing] / double($dbu)}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
# The short net from the clk pin to the first buffer keeps the default rule, since a
# wide M5 wire onto the pin is not a rectangle (RECTONLY).
foreach net [lrange $trunk_nets 1 end] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Main tree and control tree
# The inner trunk nets are skipped, so that the builder does not buffer them again.
set_cts_config -skip_nets [concat [lmap net [lrange $trunk_nets 1 end-1] {$net getName}] $gate_nets]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets -apply_ndr none \
  -no_insertion_delay

# Clock pins that the builder left unconnected
# The builder can leave a split gate's clock pin open. Such a gate takes the clock net of
# the nearest gate with the same enable, at the same depth. Any other open clock pin
# stops the stage; the macro gates and the divider's tap are still off on purpose.
set reconnected 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_gates $inst] >= 0 || $inst eq $divider} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL"} continue
  if {![string match ICG* [[$inst getMaster] getName]]} {
    utl::error FLW 51 "the tree builder left [$inst getName]/CLK unconnected"
  }
  lassign [center $inst] x y
  set best ""
  foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
    set sibling [$iterm getInst]
    if {$sibling eq $inst || ![string match ICG* [[$sibling getMaster] getName]]
        || [[$iterm getMTerm] getName] ne "ENA"} continue
    set net [[$sibling findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    lassign [center $sibling] sibling_x sibling_y
    set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 52 "the tree builder left [$inst getName]/CLK unconnected, and no gate of its enable has a clock"
  }
  $clock_pin connect $best
  utl::warn FLW 53 "the tree builder left [$inst getName]/CLK unconnected; connected to [$best getName]"
  incr reconnected
}

# Divider tap
set tap_net [add_buffer $tap_buffer clock_divider_tap $control_x $control_y [lindex $trunk_nets 1]]
move_pins $tap_pins $tap_net
assign_ndr -ndr clock_trunk -net [$tap_net getName]

# Macro clock gates on the register tree
# Each gate stands beside the nearest leaf buffer, on its input net, and is upsized for
# the macro pin's 25 fF, so the macro is clocked a little ahead of its registers. A read
# gate takes the faster cell, and can be hung the set number of levels higher, which
# takes that much of its enable's setup time and loads the level above with its wire.
set leaves {}
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "TIMING" || ![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || ![below [[$inst findITerm A] getNet] $core_net]} continue
  foreach iterm [$output getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master] || ($leaf_gates && [string match ICG* $master])} {
      lappend leaves [list $inst {*}[center $inst]]
      break
    }
  }
}
foreach gate $macro_gates {
  lassign [center $gate] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [[$inst findITerm A] getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 32 "no register tree leaf for [$gate getName]"
  }
  set cell $macro_gate_cell
  set levels ""
  foreach {pin pin_levels} $read_clock_pins {
    if {[drives_pin $gate $pin]} {
      set levels $pin_levels
    }
  }
  if {$levels ne ""} {
    set cell $read_gate_cell
    for {set level 0} {$level < $levels} {incr level} {
      set driver [driver_of $best]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set input [[$driver getInst] findITerm A]
      if {![below [$input getNet] $core_net]} break
      set best [$input getNet]
    }
    utl::info FLW 38 "read gate [$gate getName] on [$best getName], $level levels above its leaf"
  }
  if {![$gate swapMaster [$db findMaster $cell]]} {
    utl::error FLW 36 "[$gate getName] does not take the cell $cell"
  }
  [$gate findITerm CLK] connect $best
}

detailed_placement

# Timing with the tree
# The SDC is read again so that its port budgets count from the registers' mean clock
# arrival, and the clock wire estimate is set again after it.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_tree 7_cts_tree

# Repair at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/7_cts_check.rpt

estimate_parasitics -placement
report_clock_tree 7_cts_tree_repaired
report_slack 7_cts
check_constraints 7_cts
write_db $build/7_cts.odb
