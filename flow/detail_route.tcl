# Detailed routing on M2 to M7, as the global routing layers set

source flow/lib.tcl

load_stage $results/5_1_grt.odb $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M6-M7

step detailed_route {
  detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/5_2_antenna.rpt

save_stage 5_2_route
