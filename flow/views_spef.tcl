# Routed parasitics of one corner, for the views and the timing models

source flow/lib.tcl

set corner $::env(CORNER)

read_db $results/6_final.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final_$corner.spef
