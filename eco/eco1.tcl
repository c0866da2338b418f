# ECO 1 on release 1.4's final database: LOG_PEEK and ID revision 2

# ECO_MODE=extract only extracts the stage's database, in a session of its own
source flow/eco_edit.tcl
if {$eco_mode eq "extract"} {
  eco_extract 1_eco
  exit
}
if {$eco_mode ne "edit"} {
  utl::error FLW 201 "ECO_MODE is $eco_mode, not edit or extract"
}
eco_open 1_eco 0_release $build/0_release.spef
set db [ord::get_db]

# The fill goes back in the final stage, where the gates have taken their sites
remove_fillers

# Gates and rewired pins, from eco/find_patch.py's plan
source $build/1_eco_plan.tcl
set added {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL" && ![string match eco1_* $net_name]} {
      utl::error FLW 204 "net $net_name of the plan is not in the database"
    }
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}
foreach entry $eco_rewire {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 202 "instance $inst_name of the plan is not in the database"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  touch [$iterm getNet]
}
utl::info FLW 203 "[llength $added] cells added, [llength $eco_rewire] pins rewired"

# Each gate starts at the centre of the placed cells on its nets; gates that feed each
# other follow in a second pass
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || ![$cell isPlaced]} continue
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
set moved $added
global_connect
eco_place_and_route 1_eco
