# Pebble-ULFE, constraints of the implementation flow (ps, fF)

source constraints/func.sdc

# Scan inputs and outputs are timed at 10 ns in the shift mode; at the
# functional clock the flow only needs their hold
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Hold of scan_en into the scan enables before routing, 10 ps beyond
# sign-off's. Routing takes a few ps from these paths, and the routed repair
# only swaps thresholds, which cannot slow the scan_en tree's buffers further.
if {![info exists ::routed_repair]} {
  set_input_delay {*}$core -min -10 -add_delay [get_ports scan_en]
  foreach lane {0 1 2 3} {
    set_input_delay {*}[at_mean_arrival rx_fclk$lane] -min -10 -add_delay [get_ports scan_en]
  }
  set_input_delay {*}[at_mean_arrival reg_clk] -min -10 -add_delay [get_ports scan_en]
}
