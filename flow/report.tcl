# Timing and size report of one stage's database at the slow corner (STAGE=6_place)

source flow/icg_arcs.tcl
source flow/open.tcl
set stage $::env(STAGE)
load_design $build/$stage.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clocks of the tree once it is built, when no flop hangs on the clock port's net, with
# the tree stage's wire model for the clock nets.
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[$iterm isInputSignal] && ([string match *DFF* $master] || [string match SDF* $master])} {
    set tree_built 0
  }
}
# The SDC is read again then, so that its port budgets count from the registers' mean
# clock arrival as in the tree stage.
if {$tree_built} {
  source flow/settings_back.tcl
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement

set handle [open $reports/${stage}_timing.txt w]
puts $handle "$design $stage, corner $corner_slow, constraints sdc/func.sdc with scan_en free"
puts $handle ""

# Slack
puts $handle [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set clocks [expr {[get_property [get_clocks clk] is_propagated] ? "propagated" : "ideal"}]
puts $handle [format "hold WNS %.1f ps (%s clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]] $clocks]
puts $handle [format "setup violating endpoints %d" [sta::endpoint_violation_count max]]
puts $handle ""

# Worst path per pipeline stage
# Each logic stage ends at the registers named pipe[p].u_pipe.sN_*, and a macro stage
# at the macro's input pins. The pattern takes ? for the brackets, which STA patterns
# do not match escaped.
puts $handle [format "%-5s %-8s %9s  %-60s %s" pipe stage "slack ps" startpoint endpoint]
proc worst_path {pins} {
  if {![llength $pins]} {
    return {}
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
for {set pipe 0} {$pipe < $pipelines} {incr pipe} {
  for {set number 0} {$number <= 11} {incr number} {
    set pins [get_pins -quiet "pipe?$pipe?.u_pipe.s${number}_*/D"]
    set worst [worst_path $pins]
    if {[llength $worst]} {
      puts $handle [format "%-5s %-8s %9.1f  %-60s %s" $pipe s$number {*}$worst]
    }
  }
  foreach wrapper {u_pos_a u_pos_b u_table u_frc_a u_frc_b} {
    set pins [get_pins -quiet "pipe?$pipe?.u_pipe.$wrapper.u_macro/*" -filter "direction == input"]
    set worst [worst_path $pins]
    if {[llength $worst]} {
      puts $handle [format "%-5s %-8s %9.1f  %-60s %s" $pipe $wrapper {*}$worst]
    }
  }
}
puts $handle ""

# Size
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $handle [format "cells %d (plus %d taps and end caps)" $cells $physical]
puts $handle [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $handle [format "utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $handle [format "SLVT share %.1f %% of cells" [expr {100.0 * $slvt / $cells}]]
puts $handle ""

close $handle

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
  > $reports/${stage}_paths.txt

# Layout picture without the supply straps
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/$stage.png

# SLVT cap
if {$slvt > $slvt_share_max * $cells} {
  utl::error FLW 21 [format "SLVT share %.1f %% is over the cap of %.0f %%" [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_max}]]
}
