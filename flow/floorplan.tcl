# Floorplan: die and core, macros, pins, taps

source flow/open.tcl

load_design $build/1_synth.v
check_constraints 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size
# The core has the fixed outline of the settings. The measured cell and macro area gives
# the utilization, which the floorplan size report writes beside the frozen netlist's.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site [[[ord::get_db] findLib asap7sc7p5t_28_[lindex $vts 0]_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {$die_width * $die_height > $die_area_max} {
  utl::error FLW 54 [format "die %.3f x %.3f um is over the outline goal of %.1f um2" $die_width $die_height $die_area_max]
}
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set handle [open $reports/2_floorplan_size.txt w]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_um %.3f %.3f" $core_width $core_height]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "frozen_utilization %.3f" $frozen_utilization]
close $handle

# Macros
# Pipeline 0 in the north lane and pipeline 1 mirrored in the south, data flowing west
# to east. A macro's pins sit on its west edge in R0, so MY turns them east.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros by pipeline and wrapper (pipe[p].u_pipe.WRAPPER.u_macro, brackets escaped in
# the database)
set lane_macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^pipe\\?\[(\d+)\\?\]\.u_pipe\.(\w+)\.u_macro$} [$inst getName] -> pipe wrapper]} {
    utl::error FLW 3 "macro [$inst getName] belongs to no pipeline"
  }
  if {![dict exists $macro_wrappers $wrapper] || [dict get $macro_wrappers $wrapper] ne [[$inst getMaster] getName]} {
    utl::error FLW 3 "macro [$inst getName] is a [[$inst getMaster] getName]"
  }
  dict set lane_macros $pipe $wrapper $inst
}

proc find_macro {pipe wrapper} {
  if {![dict exists $::lane_macros $pipe $wrapper]} {
    utl::error FLW 3 "no macro in pipe\[$pipe\].u_pipe.$wrapper"
  }
  return [dict get $::lane_macros $pipe $wrapper]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Places a north-lane macro with its top edge a given distance below the north core
# edge, and its pipeline 1 twin mirrored in the south lane. The macro is then moved
# into the lane by less than a track, so that its M4 pins lie on the M4 tracks.
proc place_lane_pair {wrapper x top_gap orient} {
  set mirror [dict create R0 MX MY R180]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M4]
  set pitch [$layer getPitch]
  set track [expr {[$layer getOffset] % $pitch}]
  foreach pipe {0 1} {
    set inst [find_macro $pipe $wrapper]
    set master [$inst getMaster]
    if {$pipe == 0} {
      set y [expr {round(($::core_y1 - $top_gap) * $dbu) - [$master getHeight]}]
      $inst setOrient $orient
    } else {
      set y [expr {round(($::core_y0 + $top_gap) * $dbu)}]
      $inst setOrient [dict get $mirror $orient]
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} break
    }
    set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$inst getOrient] in {MX R180}} {
      set pin_y [expr {[$master getHeight] - $pin_y}]
    }
    set offset [expr {($y + $pin_y - $track) % $pitch}]
    if {$pipe == 0} {
      set y [expr {$y - $offset}]
    } elseif {$offset} {
      set y [expr {$y + $pitch - $offset}]
    }
    $inst setLocation [expr {round($x * $dbu)}] $y
    $inst setPlacementStatus FIRM
  }
}

lassign [macro_size [find_macro 0 u_pos_a]] position_width position_height
lassign [macro_size [find_macro 0 u_table]] table_width table_height
lassign [macro_size [find_macro 0 u_frc_a]] force_width force_height

place_lane_pair u_pos_a $core_x0 0 MY
place_lane_pair u_pos_b $core_x0 [expr {$position_height + $bank_gap}] MY
place_lane_pair u_table [expr {($core_x0 + $core_x1 - $table_width) / 2}] 0 MY
place_lane_pair u_frc_b [expr {$core_x1 - $force_width}] 0 R0
place_lane_pair u_frc_a [expr {$core_x1 - 2 * $force_width - $force_channel}] 0 MY

# Macro legality
# Every macro must lie in the core on the manufacturing grid, face east or west, overlap
# no other macro with its halo, and stand flush with each core edge (less than a row
# away) or clear of it.
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    utl::error FLW 4 "macro $name is not placed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    utl::error FLW 5 "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 6 "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 7 "macro $name is off the manufacturing grid"
  }
  foreach {edge distance} [list \
      west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    if {$distance >= $row_height * $dbu && $distance < $macro_edge_gap * $dbu} {
      utl::error FLW 8 "macro $name is [expr {$distance / double($dbu)}] um from the $edge core edge"
    }
  }
  set halo [expr {round($macro_halo * $dbu)}]
  foreach {other other_box} $placed {
    if {[$box xMin] < [$other_box xMax] + $halo && [$other_box xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$other_box yMax] + $halo && [$other_box yMin] < [$box yMax] + $halo} {
      # Stacked banks of one column share their halo and stand the bank gap apart
      set gap [expr {round($bank_gap * $dbu)}]
      if {[$box xMin] == [$other_box xMin] && ([$box yMin] == [$other_box yMax] + $gap || [$box yMax] + $gap == [$other_box yMin])} continue
      utl::error FLW 9 "macros $name and $other overlap or crowd each other's halo"
    }
  }
  lappend placed $name $box
  $inst setPlacementStatus FIRM
}

# Pins
# Regions are taken between the macros that stand at each edge, so that no pin lies in
# front of a macro. clk sits at the southwest end of the south edge, where the chip's
# clock spine ends, just east of the position banks.
proc edge_span {pipe_wrappers edge} {
  # Extent along the edge that the listed macros cover, in um
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low 1e9
  set high -1e9
  foreach {pipe wrapper} $pipe_wrappers {
    set box [[find_macro $pipe $wrapper] getBBox]
    if {$edge in {west east}} {
      set low [expr {min($low, [$box yMin] / double($dbu))}]
      set high [expr {max($high, [$box yMax] / double($dbu))}]
    } else {
      set low [expr {min($low, [$box xMin] / double($dbu))}]
      set high [expr {max($high, [$box xMax] / double($dbu))}]
    }
  }
  return [list $low $high]
}

set position_south [lindex [edge_span {1 u_pos_a 1 u_pos_b} west] 1]
set position_north [lindex [edge_span {0 u_pos_a 0 u_pos_b} west] 0]
set force_south [lindex [edge_span {1 u_frc_b} east] 1]
set force_north [lindex [edge_span {0 u_frc_b} east] 0]
set position_east [lindex [edge_span {1 u_pos_a} south] 1]
set table_west [lindex [edge_span {1 u_table} south] 0]
set keep_out [expr {$macro_halo + 1.0}]

set clock_x [expr {$position_east + $keep_out}]
set reset_x [expr {$clock_x + 2.0}]
set control_x [expr {$reset_x + 4.0}]
set control_end [expr {$table_west - $keep_out}]

set_io_pin_constraint -pin_names [get_ports clk] \
  -region bottom:$clock_x-[expr {$clock_x + 1.0}]
set_io_pin_constraint -pin_names [get_ports {rst_n ctl_rst_n}] \
  -region bottom:$reset_x-[expr {$control_x - 1.0}]
set_io_pin_constraint -pin_names [concat [get_ports s_axi_*] [get_ports {ctl_irq ctl_phase}]] \
  -region bottom:$control_x-$control_end
set_io_pin_constraint -pin_names [get_ports pos_*] \
  -region left:[expr {$position_south + $keep_out}]-[expr {$position_north - $keep_out}]
set_io_pin_constraint -pin_names [get_ports frc_*] \
  -region right:[expr {$force_south + $keep_out}]-[expr {$force_north - $keep_out}]
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}] \
  -region top:[expr {$position_east + $keep_out}]-$control_end
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_gap

# Halos
# A placement blockage over each halo keeps global placement out of it, and the rows
# cut by tapcell below keep detailed placement out.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/2_floorplan.odb
