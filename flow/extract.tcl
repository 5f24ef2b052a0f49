# Parasitics of the routed block, in a session of its own

source flow/lib.tcl

load_stage $results/5_2_route.odb $::env(FLOW_SDC)

# The extraction reorders the database's wires and drops the router's
# min-area patches (191,322 of them in the fourth full pass), so this
# session never saves the database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
