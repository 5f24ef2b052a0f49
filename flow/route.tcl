# Routing: global route with electrical repair, antennas, fill, detailed route

source flow/lib.tcl

load_stage $results/4_cts.odb $::env(FLOW_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Signals on M2 to M7; clocks from M5 up, as their wire model assumed
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# Keep a share of every layer free for detailed routing, more on the
# crowded low layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

step global_route {
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
}

step repair_after_global_route {
  estimate_parasitics -global_routing
  repair_design
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt
}

step repair_antennas {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_placement
  check_placement -verbose
}

# Fill the rows before detailed routing, so that its vias see the final cells
filler_placement [list FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R]
global_connect

save_stage 5_1_grt

# Global route figures at the slow corner
estimate_parasitics -global_routing
report_figures $reports/5_1_grt.txt

step detailed_route {
  detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/5_2_antenna.rpt

save_stage 5_2_route
