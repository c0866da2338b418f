# Setup ECO on the routed database by threshold-voltage swaps

set fast_corner 1
set clock_tree_built 1
source flow/settings_back.tcl
source flow/icg_arcs.tcl
source flow/open.tcl
source flow/back_report.tcl
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set spef $build/9_eco_extracted.spef
# The shift round reads the shift constraints alone, since OpenSTA can't unset the
# functional port budgets
switch $eco_mode {
  extract {
    load_design $build/9_route.odb
  }
  func {
    set eco_input 9_route
    set eco_output 9_eco
    load_design $build/$eco_input.odb
  }
  shift {
    set eco_input 9_eco
    set eco_output 9_eco_shift
    load_shift_design $build/$eco_input.odb
  }
  default {
    utl::error FLW 118 "ECO_MODE is $eco_mode, not extract, func or shift"
  }
}
set block [ord::get_db_block]
set db [ord::get_db]

# Extracted parasitics
# Extraction gets a session of its own that writes only the SPEF, because it re-encodes
# the routed wires and a database written after it loses wires. The kit's one RC corner
# serves both timing corners, and the swaps change no wire.
if {$eco_mode eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}
foreach corner [list $corner_slow $corner_fast] {
  read_spef -corner $corner $spef
}
report_slack ${eco_output}_before

# Swaps by replace_cell, since repair_timing -sequence vt_swap crashes in the global
# router's database callback on a routed database
source flow/eco_swap.tcl

set slow_scene [sta::find_scene $corner_slow]
set fast_scene [sta::find_scene $corner_fast]
set swapped [dict create]

# Functional and shift rounds
if {$eco_mode eq "func"} {
  set allowance [slvt_allowance]
  swap_setup $allowance

  # Hold at the fast corner
  set paths [find_timing_paths -path_delay min -scene $fast_scene -slack_max $hold_margin \
    -group_path_count $eco_paths -endpoint_path_count 1]
  swap_back [path_cells $paths] "func hold under $hold_margin ps at $corner_fast"
} else {
  # Swaps of the functional round
  set handle [open $build/9_eco_swaps.txt]
  foreach {name master} [read $handle] {
    dict set swapped $name $master
  }
  close $handle
  foreach scene [list $slow_scene $fast_scene] {
    set paths [find_timing_paths -path_delay min -scene $scene -slack_max $hold_margin \
      -group_path_count $eco_paths -endpoint_path_count 1]
    swap_back [path_cells $paths] "shift hold under $hold_margin ps"
  }
}

set handle [open $build/${eco_output}_swaps.txt w]
dict for {name master} $swapped {
  puts $handle [list $name $master]
}
close $handle
utl::info FLW 60 "[dict size $swapped] cells stand swapped to SLVT"

report_slack $eco_output
write_db $build/$eco_output.odb
