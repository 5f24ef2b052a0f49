# Placed layout as DEF, for the picture

source flow/lib.tcl

read_db $results/3_place.odb
write_def $results/3_place.def
