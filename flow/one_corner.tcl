# Opens a routed stage's database at one corner, with one mode's constraints as they
# stand and the SPEF of that stage's extraction.
#
# The stages after the tree load the slow and the fast corner together, and there the
# control clock's latency mixes the two: the fast corner gets the slow latency up to the
# divider. A session with one corner loaded times the control port as sign-off does.
# Sets build and reports.

source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

proc open_one_corner {stage mode corner} {
  global platform vts build
  if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    utl::error FLW 116 "mode $mode or corner $corner is not known"
  }
  set_thread_count 4
  set ::clock_tree_built 1
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat [cell_lefs] [macro_lefs]] {
    read_lef $lef
  }
  source $platform/liberty_suppressions.tcl
  # The gate views' copies go to a folder of the session's own, since sessions of one
  # corner run side by side and would write the same copy
  source flow/icg_arcs.tcl
  set ::env(BUILD_DIR) $build/sessions/[file rootname [file tail [info script]]]_${mode}_$corner
  foreach vt $vts {
    foreach lib [cell_libraries $corner $vt] {
      read_liberty $lib
    }
  }
  set ::env(BUILD_DIR) $build
  foreach lib [macro_libraries] {
    read_liberty $lib
  }
  read_db $build/$stage.odb
  utl::teeStringBegin
  read_sdc sdc/$mode.sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|matches nothing|no .* matched).*$} $messages line]} {
    utl::error FLW 117 "$mode constraint names nothing: $line"
  }
  read_spef $build/${stage}_extracted.spef
}
