# Global routing with electrical repair, antennas and fill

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

# Buffers for long wires can land over the macro row, so they may move far
step repair_after_global_route {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design
  detailed_placement -max_displacement {100 60}
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt
}

step repair_antennas {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_placement
  check_placement -verbose
}

# Fill the rows before detailed routing, so that its vias see the final cells
# Each threshold flavour has its own implant, so each gets its own fill
set fillers {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

save_stage 5_1_grt

# Global route figures at the slow corner
estimate_parasitics -global_routing
report_figures $reports/5_1_grt.txt
