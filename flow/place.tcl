# Electrical and timing repair, and detailed placement

source flow/open.tcl
load_design $build/5_place_global.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Input buffers
# Every data input gets a buffer of its own next to its pin, so that the block's input
# load and the delay behind each pin do not depend on the logic that it fans out to.
# buffer_ports leaves out the clock input, which the tree drives, and inputs held by
# case analysis (test_mode).
buffer_ports -inputs

# Reset pin registers beside their pins
# Global placement puts a reset port's first register near the logic that it feeds, which
# left ctl_rst_n's register 38 um north of its pin on a clock gate of its own (run 15). Its
# input path then crossed the sparse southwest, and a clock that came late at FF took
# three hold buffers into a path of 170 ps. Beside the input buffer, the register shares
# a gate group with the other reset register, and the wire across the block moves to its
# output, which has the whole cycle.
set block [ord::get_db_block]
foreach port $pin_register_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 120 "no port $port"
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend buffer [$iterm getInst]
    }
  }
  if {[llength $buffer] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 121 "port $port does not drive one input buffer"
  }
  set registers {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [$iterm getInst] [[$iterm getMTerm] getName]
    }
  }
  lassign $registers register pin
  if {[llength $registers] != 2 || $pin ne "D" || ![string match SDFH* [[$register getMaster] getName]]} {
    utl::error FLW 122 "the input buffer of $port does not drive one register's D pin"
  }
  set box [$buffer getBBox]
  $register setLocation [$box xMin] [$box yMax]
  utl::info FLW 123 "[$register getName] moved beside [$buffer getName]"
}

# Slew, capacitance and fanout
# The scan enable and the new chain nets are buffered here for the first time. The
# placement estimate reads long nets low, so the limits are met with a margin.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Setup
# Clocks are still ideal here. Hold is left to the stage after the clock tree.
repair_timing -setup -setup_margin $place_setup_margin -max_passes $place_repair_passes

# Legal placement
# No optimize_mirroring: its result depends on the process's memory layout, not only on
# the database (20,260 or 20,261 cells mirrored on the same input), so a rebuild in
# another folder would not repeat.
detailed_placement
check_placement -verbose -report_file_name $reports/6_place_check.rpt

check_constraints 6_place
write_db $build/6_place.odb
