# Cell mirroring for wire length, on a freshly read database

source flow/open.tcl
read_db $build/6_place_legal.odb
optimize_mirroring
check_placement -verbose -report_file_name $reports/6_place_check.rpt
write_db $build/6_place.odb
