# Common set-up of the OpenROAD stages

source flow/settings.tcl
source flow/libraries.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $threads

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [cell_lefs] [macro_lefs]] {
  read_lef $lef
}

# Timing views at the slow corner, and at the fast corner as well for a stage that
# sets fast_corner. The macros' single typical view serves both corners.
source $platform/liberty_suppressions.tcl
if {[info exists fast_corner] && $fast_corner} {
  define_corners $corner_slow $corner_fast
  foreach corner [list $corner_slow $corner_fast] {
    foreach vt $vts {
      foreach lib [cell_libraries $corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib [macro_libraries] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach vt $vts {
    foreach lib [cell_libraries $corner_slow $vt] {
      read_liberty $lib
    }
  }
  foreach lib [macro_libraries] {
    read_liberty $lib
  }
}

# Opens a stage's input, a netlist or a database, with its constraints
proc load_design {input} {
  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $::design
  } else {
    read_db $input
  }
  set_dont_use $::dont_use_place
  read_constraints
}

# Reads the functional constraints and stops on a name that matches nothing.
# scan_en is then released, so that shift paths are timed and get hold repair in
# the flow while sign-off holds the pin by case analysis in each mode.
proc read_constraints {} {
  utl::teeStringBegin
  if {[info exists ::ideal_divided_clocks] && $::ideal_divided_clocks} {
    # Timing-driven global placement aborts in OpenSTA's required-time search
    # (RequiredCmp::requiredsSave) when a generated clock is defined. With ideal clocks a
    # plain clock of the divided period on the same pin times every path alike.
    rename create_generated_clock sdc_create_generated_clock
    proc create_generated_clock {args} {
      set options [dict create {*}[lrange $args 0 end-1]]
      set source [get_full_name [dict get $options -source]]
      foreach clock [all_clocks] {
        if {$source in [get_full_name [get_property $clock sources]]} {
          set period [expr {[get_property $clock period] * [dict get $options -divide_by]}]
          return [create_clock -name [dict get $options -name] -period $period [lindex $args end]]
        }
      }
      utl::error FLW 20 "no clock on $source"
    }
  }
  read_sdc sdc/func.sdc
  if {[info commands sdc_create_generated_clock] ne ""} {
    rename create_generated_clock {}
    rename sdc_create_generated_clock create_generated_clock
  }
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|matches nothing|no .* matched).*$} $messages line]} {
    utl::error FLW 1 "constraint names nothing: $line"
  }
  unset_case_analysis [get_ports scan_en]
  # scan_en switches only in shift, where the clock period is 10 ns and the port has
  # 4 ns outside the block. Its paths get the 6 ns that remain, so that the enable tree
  # is not built as if it had to switch at 1 GHz. A maximum delay keeps this apart from
  # the control clock, whose cycles a multicycle path would count.
  set_max_delay 6000 -from [get_ports scan_en]
  source $::platform/setRC.tcl
}

# Stops on an endpoint that no clock or port budget constrains
proc check_constraints {name} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $::reports/${name}_check_setup.txt
  set handle [open $::reports/${name}_check_setup.txt]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    utl::error FLW 2 "constraints are incomplete, see $::reports/${name}_check_setup.txt"
  }
}
