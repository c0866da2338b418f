# Stage balance of the pair pipelines and fanout of the cloned registers (DATABASE=... openroad -no_init -exit)

source flow/settings.tcl
source flow/libraries.tcl
# Gates whose enable is tied high pass the clock only without the kit's arc condition
source flow/icg_arcs.tcl
if {[file exists flow/settings_back.tcl]} {
  source flow/settings_back.tcl
}

set misses {}
proc miss {text} {
  lappend ::misses $text
}

proc finish {lines} {
  set verdict "stage balance and clones: [expr {[llength $::misses] ? "FAIL" : "PASS"}]"
  file mkdir [file dirname $::report]
  set handle [open $::report w]
  foreach line $lines {
    puts $handle $line
  }
  foreach text $::misses {
    puts $handle "FAIL: $text"
  }
  puts $handle $verdict
  close $handle
  foreach line $lines {
    puts $line
  }
  foreach text $::misses {
    puts "FAIL: $text"
  }
  puts $verdict
  exit [expr {[llength $::misses] ? 1 : 0}]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Arguments
set database [setting DATABASE "$::env(BUILD_DIR)/final.odb"]
set report [setting REPORT "[file dirname $database]/reports/stage_balance.txt"]
set spef [setting SPEF ""]
set min_fraction [setting MIN_FRACTION 0.70]
set judged_stages [setting STAGES {2 3 4 6 7 8 9 10 11}]
set rtl_dir [setting RTL_DIR rtl]
set period $clock_period_ps

if {![file exists $database]} {
  miss "$database does not exist"
  finish {}
}
if {$spef ne "" && ![file exists $spef]} {
  miss "$spef does not exist"
  finish {}
}

# Design at the slow corner
set_thread_count $threads
read_db $database
source $platform/liberty_suppressions.tcl
foreach vt $vts {
  foreach lib [cell_libraries $corner_slow $vt] {
    read_liberty $lib
  }
}
foreach lib [macro_libraries] {
  read_liberty $lib
}
read_sdc sdc/func.sdc
source $platform/setRC.tcl
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# Clocks
# Before the tree, the flops hang on the clock port's own net and clocks stay ideal.
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[$iterm isInputSignal] && ([string match {*DFF*} $master] || [string match {SDF*} $master])} {
    set tree_built 0
    break
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set clocks [expr {$tree_built ? "propagated" : "ideal"}]

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$routed} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# SRAM reads aside
# Disabling the macros' arcs leaves every endpoint with its worst path from a register
# or a port, which a list of startpoints would give too but far more slowly.
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [get_cells [$inst getName]]
  }
}
if {![llength $macro_cells]} {
  miss "no macro found in $database"
}
foreach cell $macro_cells {
  set_disable_timing $cell
}

# Worst path per stage
lappend lines "$design stage balance, corner $corner_slow, $clocks clocks, parasitics $parasitics"
lappend lines "database $database"
lappend lines "paths from a macro pin are left out, arrival counts from the launching register's clock pin"
lappend lines ""
lappend lines [format "%-4s %-5s %9s %11s %9s %10s  %s" pipe stage endpoints "arrival ps" "of period" "slack ps" "longest path"]
for {set pipe 0} {$pipe < $pipelines} {incr pipe} {
  foreach number $judged_stages {
    set pins [get_pins -quiet "pipe?$pipe?.u_pipe.s${number}_*/D"]
    if {![llength $pins]} {
      miss "pipe $pipe stage $number: no register pipe\[$pipe\].u_pipe.s${number}_* found"
      continue
    }
    set ends [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1]
    if {![llength $ends]} {
      miss "pipe $pipe stage $number: no timed path into its [llength $pins] registers"
      continue
    }
    # Path ends are read out first, because a later timing query can free them. With ideal
    # clocks every register launches at the edge, while the clock pin's own arrival still
    # holds the unbuffered network delay, so that arrival is subtracted only for a built tree.
    set found {}
    foreach end $ends {
      lappend found [list [get_property $end startpoint] [get_property $end endpoint] \
        [get_property [lindex [get_property $end points] end] arrival] [get_property $end slack]]
    }
    set longest -1e30
    set worst_slack 1e30
    foreach item $found {
      lassign $item start endpoint arrival slack
      set cell [get_cells -quiet -of_objects $start]
      if {$tree_built && [llength $cell]} {
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $clock_pin] == 1} {
          set arrival [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
        }
      }
      if {$arrival > $longest} {
        set longest $arrival
        set longest_path "[get_full_name $start] -> [get_full_name $endpoint]"
      }
      set worst_slack [expr {min($worst_slack, $slack)}]
    }
    set fraction [expr {$longest / $period}]
    lappend lines [format "%-4s %-5s %9d %11.1f %8.1f%% %10.1f  %s" $pipe s$number [llength $ends] $longest [expr {100 * $fraction}] $worst_slack $longest_path]
    if {$fraction < $min_fraction} {
      miss [format "pipe %d stage %d uses %.1f%% of the period, under %.1f%%" $pipe $number [expr {100 * $fraction}] [expr {100 * $min_fraction}]]
    }
  }
}
lappend lines ""

# Register widths from the RTL
# Declarations are read line by line, as the RTL writes them, with PIPELINES as the only
# parameter in a range. Each name maps to its total bits and the size of its outer range,
# and a range that names another parameter gives 0 bits.
proc rtl_widths {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set widths {}
  # The pipeline count of this build, and the other parameters at their default values
  set parameters [list PIPELINES $::pipelines]
  foreach line $lines {
    if {[regexp {^\s*parameter\s+int\s+(\w+)\s*=\s*(\d+)} $line -> name value]} {
      lappend parameters $name $value
    }
  }
  foreach line $lines {
    if {![regexp {^\s*(?:input|output)?\s*logic\s+((?:\[[^\]]+\]\s*)*)([^;]*)[;,]?\s*$} $line -> ranges names]} {
      continue
    }
    set bits 1
    set outer 0
    foreach {range high low} [regexp -all -inline {\[([^:\]]+):([^\]]+)\]} $ranges] {
      set high [string map $parameters $high]
      set low [string map $parameters $low]
      if {![regexp {^[-+*/ 0-9]+$} $high] || ![regexp {^[-+*/ 0-9]+$} $low]} {
        set bits 0
        break
      }
      set size [expr {abs([expr $high] - [expr $low]) + 1}]
      if {!$outer} {
        set outer $size
      }
      set bits [expr {$bits * $size}]
    }
    foreach name [split $names ,] {
      if {[regexp {^\s*(\w+)\s*$} $name -> word]} {
        dict set widths $word [list $bits [expr {max($outer, 1)}]]
      }
    }
  }
  return $widths
}

# Flops of the database by register name and bit
set flops {}
foreach inst [$block getInsts] {
  if {![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*?)(?:\[(\d+)\])?\$_\w+$} $name -> register bit]} {
    dict set flops $register [expr {$bit eq "" ? 0 : $bit}] $inst
  }
}

# Logical fanout of a flop, through buffers and inverters, scan inputs left out
proc fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [fanout [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      incr count
    }
  }
  return $count
}

proc flop_fanout {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [fanout [$iterm getNet]]
    }
  }
  return 0
}

# One clone group: copies is a list of {register first_bit}, each copy bits wide
proc clone_row {label copies bits} {
  set found 0
  set before {}
  set after {}
  set missing {}
  foreach copy $copies {
    lassign $copy register offset
    set worst 0
    set present 0
    for {set bit 0} {$bit < $bits} {incr bit} {
      set index [expr {$offset + $bit}]
      if {![dict exists $::flops $register $index]} {
        lappend missing [expr {$bits == 1 && $offset == 0 ? $register : "$register\[$index\]"}]
        continue
      }
      incr present
      set loads [flop_fanout [dict get $::flops $register $index]]
      set worst [expr {max($worst, $loads)}]
      dict incr before $bit $loads
    }
    incr found $present
    lappend after [expr {$present ? $worst : "-"}]
  }
  set expected [expr {[llength $copies] * $bits}]
  set single 0
  dict for {bit loads} $before {
    set single [expr {max($single, $loads)}]
  }
  if {$found < $expected} {
    miss "$label: $found flops of the RTL's $expected, [lindex $missing 0] missing"
  }
  return [format "%-34s %6d %5d/%-5d %7d  %s" $label [llength $copies] $found $expected $single [join $after " "]]
}

lappend lines "Cloned registers (fanout of the worst bit, through buffers and inverters)"
lappend lines [format "%-34s %6s %11s %7s  %s" register copies "flops" before "after, each copy"]

# Scheduler issue registers, one copy per pipeline
set widths [rtl_widths $rtl_dir/rxf_scheduler.sv]
foreach register {issue_valid issue_b issue_single issue_first issue_last issue_slot issue_replica
                  issue_count issue_atom_a issue_atom_b load_address load_atom table_write
                  table_address table_data} {
  if {![dict exists $widths $register]} {
    miss "u_scheduler.$register: no declaration in $rtl_dir/rxf_scheduler.sv"
    continue
  }
  lassign [dict get $widths $register] total copies
  if {!$total} {
    miss "u_scheduler.$register: width not read from $rtl_dir/rxf_scheduler.sv"
    continue
  }
  set bits [expr {$total / $copies}]
  set list {}
  for {set pipe 0} {$pipe < $copies} {incr pipe} {
    lappend list [list u_scheduler.$register [expr {$pipe * $bits}]]
  }
  lappend lines [clone_row u_scheduler.$register $list $bits]
}

# Core and control resets, one copy per unit
set widths [rtl_widths $rtl_dir/rxf_clock_reset.sv]
foreach {label registers} {
  "u_clock_reset core reset" {rst_pos_in rst_scheduler rst_pipe rst_frc_out rst_energy rst_swap}
  "u_clock_reset control reset" {ctl_rst ctl_rst_core}
  "u_clock_reset output enable" {ctl_out_enable ctl_data_enable}
} {
  set list {}
  foreach register $registers {
    if {![dict exists $widths $register]} {
      miss "u_clock_reset.$register: no declaration in $rtl_dir/rxf_clock_reset.sv"
      continue
    }
    set total [lindex [dict get $widths $register] 0]
    if {!$total} {
      miss "u_clock_reset.$register: width not read from $rtl_dir/rxf_clock_reset.sv"
    }
    for {set bit 0} {$bit < $total} {incr bit} {
      lappend list [list u_clock_reset.$register $bit]
    }
  }
  lappend lines [clone_row $label $list 1]
}

# Pair tags, one copy per stage
set widths [rtl_widths $rtl_dir/rxf_pair_pipe.sv]
for {set pipe 0} {$pipe < $pipelines} {incr pipe} {
  foreach tag {valid b single first last active replica slot} {
    set stages {}
    foreach name [dict keys $widths] {
      if {[regexp "^s(\\d+)_$tag\$" $name -> number]} {
        lappend stages $number
      }
    }
    set stages [lsort -integer $stages]
    if {![llength $stages]} {
      miss "pipe $pipe tag $tag: no sN_$tag declared in $rtl_dir/rxf_pair_pipe.sv"
      continue
    }
    set bits [lindex [dict get $widths s[lindex $stages 0]_$tag] 0]
    if {!$bits} {
      miss "pipe $pipe tag $tag: width not read from $rtl_dir/rxf_pair_pipe.sv"
      continue
    }
    set list [lmap number $stages {list "pipe\[$pipe\].u_pipe.s${number}_$tag" 0}]
    lappend lines [clone_row "pipe\[$pipe\].u_pipe.sN_$tag (s[lindex $stages 0]-s[lindex $stages end])" $list $bits]
  }
}

# Share selects, one pair of registers per axis in place of the slot-B tag s9_b at the
# share muxes (before: run 4, where s9_b drove 610 loads)
for {set pipe 0} {$pipe < $pipelines} {incr pipe} {
  set list {}
  for {set axis 0} {$axis < 3} {incr axis} {
    foreach register {from_a from_b} {
      lappend list [list "pipe\[$pipe\].u_pipe.g_share\[$axis\].$register" 0]
    }
  }
  lappend lines [clone_row "pipe\[$pipe\].u_pipe share selects" $list 1]
}

finish $lines
