# Pebble-ULFE, constraints of the implementation flow (ps, fF)

source constraints/func.sdc

# The flow leaves the scan enable free, so that placement and timing repair
# see the scan inputs of the flops and fix their hold for the shift mode
unset_case_analysis [get_ports scan_en]

# Scan ports and the enable are timed at 10 ns in the shift mode; at the
# functional clock the flow only needs their hold
set_false_path -setup -from [get_ports {scan_en scan_in*}]
set_false_path -setup -to [get_ports scan_out*]

# Hold of scan_en into the scan enables before routing, 10 ps beyond
# sign-off's. Routing takes a few ps from these paths, and the routed repair
# only swaps thresholds, which cannot slow the scan_en tree's buffers further.
if {![info exists ::routed_repair]} {
  set_input_delay {*}$core -min -10 -add_delay [get_ports scan_en]
}
