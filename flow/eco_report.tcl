# The flow's last timing estimate: the last routed ECO round's database (9_eco_hold) on
# the flow's own extraction, one corner and one mode a session
#
# The stages after the tree load the slow and the fast corner together, and there the
# control clock's latency mixes the two: on run 8 the flow read the response masks of
# the register block at -34.6 ps of setup, where sign-off, one corner at a time, read
# +40.2 ps on the same layout. This session loads one corner's views, the mode's own
# constraints as they stand (no released scan enable, as in the stages), and the SPEF of
# that round's extraction, and writes reports/9_eco_hold_MODE_CORNER.txt.
#
# REPORT_MODE is func or shift, REPORT_CORNER is SS, TT or FF.

source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set stage 9_eco_hold
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  utl::error FLW 74 "REPORT_MODE $mode or REPORT_CORNER $corner is not known"
}
set_thread_count 4
set clock_tree_built 1

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [cell_lefs] [macro_lefs]] {
  read_lef $lef
}
source $platform/liberty_suppressions.tcl
source flow/icg_arcs.tcl
foreach vt $vts {
  foreach lib [cell_libraries $corner $vt] {
    read_liberty $lib
  }
}
foreach lib [macro_libraries] {
  read_liberty $lib
}
read_db $build/$stage.odb
utl::teeStringBegin
read_sdc sdc/$mode.sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|matches nothing|no .* matched).*$} $messages line]} {
  utl::error FLW 75 "$mode constraint names nothing: $line"
}
read_spef $build/${stage}_extracted.spef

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
