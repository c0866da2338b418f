# Timing of the paths that ECO 1 changed, before and after, one mode and corner a session:
# the read data registers, the swap log's pointer and count, and the control port.
# PATHS_BUILD is the build folder, PATHS_STAGE the database and PATHS_MODE, PATHS_CORNER
# the session's mode and corner. Writes reports/PATHS_STAGE_paths_MODE_CORNER.txt there.

set ::env(BUILD_DIR) $::env(PATHS_BUILD)
source flow/one_corner.tcl
set stage $::env(PATHS_STAGE)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
open_one_corner $stage $mode $corner

set groups {
  read_data {u_axi_regs.rdata*}
  log_pointer {u_axi_regs.log_head* u_axi_regs.log_count*}
  read_address {u_axi_regs.read_address*}
}
set handle [open $reports/${stage}_paths_${mode}_$corner.txt w]
puts $handle "$design $stage, mode $mode, corner $corner alone, flow extraction"
foreach {group patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $pattern/D]
  }
  if {![llength $pins]} {
    utl::error FLW 205 "no register D pin matches $patterns"
  }
  foreach {side label} {max setup min hold} {
    set path [lindex [find_timing_paths -to $pins -path_delay $side -group_path_count 1] 0]
    puts $handle [format "%-13s %-5s %8.1f ps  %s -> %s" $group $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set ports [get_ports s_axi_rdata*]
foreach {side label} {max setup min hold} {
  set path [lindex [find_timing_paths -to $ports -path_delay $side -group_path_count 1] 0]
  puts $handle [format "%-13s %-5s %8.1f ps  %s -> %s" s_axi_rdata $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle
