# Pebble-ULFE, constraints of the implementation flow (ps, fF)

source constraints/func.sdc

# The flow leaves the scan enable free, so that placement and timing repair
# see the scan inputs of the flops and fix their hold for the shift mode
unset_case_analysis [get_ports scan_en]

# Scan ports and the enable are timed at 10 ns in the shift mode; at the
# functional clock the flow only needs their hold
set_false_path -setup -from [get_ports {scan_en scan_in*}]
set_false_path -setup -to [get_ports scan_out*]
