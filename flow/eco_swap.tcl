# Threshold-voltage swaps of the routed ECO stages

# Combinational cells of a set of paths, by instance name
proc path_cells {paths} {
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|ICG|DLL|DHL|fake)} $master]} continue
      dict set names [get_full_name $cell] $master
    }
  }
  return $names
}

# Twin of a cell in another threshold voltage. Twins share footprint, pins and routing
# obstructions, so a swap leaves every routed wire valid.
proc twin {master from to} {
  if {![regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" name]} {
    return ""
  }
  return [expr {[$::db findMaster $name] eq "NULL" ? "" : $name}]
}

proc swap_back {names reason} {
  set count 0
  dict for {name master} $names {
    if {![dict exists $::swapped $name]} continue
    replace_cell [get_cells $name] [dict get $::swapped $name]
    dict unset ::swapped $name
    incr count
  }
  utl::info FLW 57 "$count cells swapped back to LVT ($reason)"
}

# Swaps that the specification's SLVT share still allows
proc slvt_allowance {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set allowance [expr {int($::slvt_share_max * $cells) - $slvt}]
  utl::info FLW 58 "$cells cells, $slvt SLVT, $allowance swaps allowed"
  return $allowance
}

# Swap rounds
# Each round swaps the LVT cells of the worst path to every endpoint under the margin at SS
proc swap_setup {allowance} {
  for {set round 1} {$round <= $::eco_rounds && $allowance > 0} {incr round} {
    set paths [find_timing_paths -path_delay max -scene $::slow_scene -slack_max $::eco_setup_margin \
      -group_path_count $::eco_paths -endpoint_path_count 1]
    set count 0
    dict for {name master} [path_cells $paths] {
      set target [twin $master L SL]
      if {$target eq "" || $allowance <= 0} continue
      replace_cell [get_cells $name] $target
      dict set ::swapped $name $master
      incr allowance -1
      incr count
    }
    utl::info FLW 59 [format "round %d: %d paths under %.0f ps, %d cells swapped to SLVT" \
      $round [llength $paths] $::eco_setup_margin $count]
    if {$count == 0} break
  }
}
