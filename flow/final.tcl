# Fill, supply connections and the views for sign-off and gate simulation

set fast_corner 1
set clock_tree_built 1
source flow/settings_back.tcl
source flow/open.tcl
load_design $build/$::env(FINAL_FROM).odb

# Fill every row
# The half-site filler falls under the placement's dont-use patterns, which are for
# logic cells only.
# Rows of each threshold voltage take fillers of their own implant, so the fillers
# are taken in every flavor used.
set fillers {}
foreach cell $fill_cells {
  foreach vt $vts {
    lappend fillers [regsub {_L$} $cell "_$vt"]
  }
}
set physical_cells [lsort -unique [concat $physical_cells $fillers]]
unset_dont_use $fillers
filler_placement $fillers
check_placement -verbose -report_file_name $reports/final_check.rpt
global_connect

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_cells $build/final.v

# GDS
# KLayout streams the DEF with the platform's layer map. The macros have abstracts only
# and stay empty cells.
set cell_layouts [lmap vt $vts {expr {"$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"}}]
exec $::env(PYTHON_EXE) flow/stream.py --def $build/final.def --gds $build/final.gds --top $design \
  --lyt $platform/KLayout/asap7.lyt \
  --lef $platform/lef/asap7_tech_1x_201209.lef {*}[cell_lefs] {*}[macro_lefs] \
  --cells {*}$cell_layouts --empty [join $macros |] >@ stdout 2>@ stderr

# Picture
exec klayout -zz -r flow/picture.py -rd gds=$build/final.gds -rd lyp=$platform/KLayout/asap7.lyp \
  -rd png=$build/final.png >@ stdout 2>@ stderr
