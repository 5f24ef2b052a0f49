# Global routing with electrical and timing repair, and antennas

source flow/lib.tcl

load_stage $results/4_cts.odb $::env(FLOW_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Signals on M2 to M7. Clock nets above the leaves keep to M6 and M7, where
# the trunk's non-default rule and wire model put them.
set_routing_layers -signal M2-M7 -clock M6-M7
set_clock_wire_rc
set_wire_rc -signal -layer M3

# Keep a share of every layer free for detailed routing, more on the
# crowded low layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

step global_route {
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
}

# Buffers for long wires can land over the macro row, so they may move far.
# Slew and load keep a fifth in hand: the scan enable of the resampler's
# cloned gates met its limit here and read 0.37 ns against 0.32 after
# routing (third full pass).
step repair_after_global_route {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement -max_displacement {100 60}
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt
}

# Macro inputs are repaired to 23 ps of hold uncertainty, the clock's 8 ps
# and 15 ps more. Routing moved the sine macro's clock 10.7 ps later against
# its data flops than this stage estimated (third full pass), and the 50 ps
# hold of the macros leaves the paths no other slack.
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name=~fakeram*" *] -filter "name==clk"]
set_clock_uncertainty -hold 23 $macro_clocks

# The registers behind the core clock's data and scan inputs get the same.
# Their budgets count from the tree's mean arrival, and after routing the
# scan chain heads and the stream's ready flops read up to 10.5 ps less hold
# than this stage estimated (fifth full pass).
set core_inputs [get_ports {m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set input_registers {}
foreach path_end [find_timing_paths -from $core_inputs -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
  lappend input_registers [get_cells -of_objects [[$path_end path] pin]]
}
set_clock_uncertainty -hold 23 [get_pins -of_objects $input_registers -filter "name==CLK"]

# Setup and hold on the global routes' parasitics: the clock stage leaves
# setup misses of about 50 ps and a few hold misses (runs/first_full_pass.rst)
step repair_timing_after_global_route {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0 -repair_tns 20 -skip_last_gasp
  repair_timing -hold -hold_margin 5
  detailed_placement -max_displacement {100 60}
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
}

step repair_antennas {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_placement
  check_placement -verbose
}

save_stage 5_1_grt

# Global route figures at the slow corner
estimate_parasitics -global_routing
report_figures $reports/5_1_grt.txt
