# Power grid

source flow/open.tcl
load_design $build/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2, fine straps on M5 and M6 as in the kit's grid, and a coarse mesh on
# M7, M8 and M9 with the supply pins on M9. Each layer joins only the next one, because
# via stacks from M5 to M8 break the M6 width rule and are left out under the other
# net's straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $strap_m5 width pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing 0.072 -pitch $pitch -offset 0.300
lassign $strap_m6 width pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing 0.096 -pitch $pitch -offset 0.513
lassign $strap_m7 width pitch
add_pdn_stripe -grid core -layer M7 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset [expr {$pitch / 4}]
lassign $strap_m8 width pitch
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset [expr {$pitch / 4}]
lassign $strap_m9 width pitch
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 and above put cuts closer than the deck's
# spacing (45 nm on V6), so these connections get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# M5 straps over each macro cross its M4 supply pins and reach the M6 straps of the core grid.
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
lassign $macro_strap_m5 width pitch
add_pdn_stripe -grid macros -layer M5 -width $width -spacing 0.072 -pitch $pitch -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Supply checks
# Every supply pin must be on its net and every net must reach its pins without a break.
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 10 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/3_pdn_$net.rpt
}

write_db $build/3_pdn.odb
