# The flow's last timing estimate: the closing ECO round's database (9_eco_close) on
# the flow's own extraction, one corner and one mode a session, since with both corners
# loaded the control clock's latency mixes them (flow/one_corner.tcl). The session
# loads the mode's constraints as they stand (no released scan enable, as in the stages)
# and writes reports/STAGE_MODE_CORNER.txt with the setup and hold reports beside it.
#
# REPORT_STAGE is the stage (9_eco_close2 by default), REPORT_MODE func or shift,
# REPORT_CORNER SS, TT or FF.

source flow/one_corner.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "9_eco_close2"}]
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
open_one_corner $stage $mode $corner

set handle [open $reports/${stage}_${mode}_$corner.txt w]
puts $handle "$design $stage, mode $mode, corner $corner alone, flow extraction"
foreach {side label} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set paths [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set count [llength $paths]
  puts $handle [format "%s WNS %.1f ps, %d endpoints under 0 ps" $label $worst $count]
  set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1]
  foreach path $paths {
    puts $handle [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $handle
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $reports/${stage}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $reports/${stage}_${mode}_${corner}_hold.rpt
