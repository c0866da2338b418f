# Session set-up, extraction, placement and routing shared by the routed ECO stages

set fast_corner 1
set clock_tree_built 1
source flow/settings_back.tcl
source flow/icg_arcs.tcl
source flow/open.tcl
source flow/back_report.tcl
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "edit"}]

# Extraction of a stage's database in a session of its own, which writes only the SPEF
proc eco_extract {stage} {
  global build platform corner_slow corner_fast
  load_design $build/$stage.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/${stage}_extracted.spef
  foreach corner [list $corner_slow $corner_fast] {
    read_spef -corner $corner $build/${stage}_extracted.spef
  }
  report_slack $stage
  report_clock_tree ${stage}_tree
}

# Opens the database before the stage with the extracted wires, for edits whose nets are
# routed again
proc eco_open {stage input spef} {
  global build corner_slow corner_fast signal_layers clock_layers routing_adjustments
  load_design $build/$input.odb
  foreach corner [list $corner_slow $corner_fast] {
    read_spef -corner $corner $spef
  }
  set ::slow_scene [sta::find_scene $corner_slow]
  set ::fast_scene [sta::find_scene $corner_fast]
  set ::block [ord::get_db_block]
  report_slack ${stage}_before
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set ::moved {}
  set ::touched {}
  global_route -start_incremental
}

# Instances to place again and nets to route again
proc touch {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
  lappend ::touched $net
}

# Places the new and moved cells alone, with every other cell locked, routes the touched
# nets again and writes the stage's database
proc eco_place_and_route {stage} {
  global block build reports route_threads antenna_iterations
  set status [dict create]
  foreach inst [$block getInsts] {
    if {$inst in $::moved} {
      $inst setPlacementStatus PLACED
      continue
    }
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set before [dict create]
  foreach inst $::moved {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  check_placement -verbose -report_file_name $reports/${stage}_check.rpt
  foreach inst $::moved {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    utl::info FLW 69 "[$inst getName] ([[$inst getMaster] getName]) from [dict get $before [$inst getName]] to [$inst getLocation]"
  }

  # Routing of the touched nets
  set nets [lsort -unique $::touched]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 70 "[llength $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
  set_thread_count $route_threads
  set route_arguments [list -verbose 1 -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5]
  detailed_route {*}$route_arguments
  set round 0
  while {[check_antennas] && $round < $antenna_iterations} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr round
  }
  check_antennas -report_file $reports/${stage}_antennas.txt
  set violations [route_violations $reports/${stage}_drc.rpt]
  utl::info FLW 71 "the ECO's detailed route left $violations violations"
  set unrouted [unrouted_nets]
  if {[llength $unrouted]} {
    utl::error FLW 72 "[llength $unrouted] nets are not routed, [lindex $unrouted 0] first"
  }
  if {$violations} {
    utl::error FLW 73 "$violations router violations remain, see $reports/${stage}_drc.rpt"
  }
  write_db $build/$stage.odb
}
