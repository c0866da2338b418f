# Scan flops: every flop is replaced by its scan twin before placement

source flow/open.tcl
load_design $build/3_pdn.odb

# The kit's scan commands fail on ASAP7, so the swap is done on the database. SDFHx<n>
# has the pins of DFFHQNx<n> plus SE and SI, which stay open until the chains are
# stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDFHx} $name]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
      utl::error FLW 11 "register [$inst getName] ($name) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  dict incr swapped "$name -> [$twin getName]"
}
global_connect

set handle [open $reports/4_scan_swap.txt w]
dict for {pair count} $swapped {
  puts $handle "$pair $count"
}
close $handle
utl::info FLW 12 "swapped [tcl::mathop::+ 0 {*}[dict values $swapped]] flops to scan flops"

write_db $build/4_scan.odb
