# Hand-off views at one corner (CORNER = slow or fast): parasitics and a
# Liberty timing model, in a session of their own so that no corner's delays
# leak into the other's view. The slow run also writes the abstract LEF.

source flow/lib.tcl

set corner $::env(CORNER)
set kit [dict get {slow SS fast FF} $corner]

read_db $results/6_final.odb
foreach file [liberty_files $kit] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final_$corner.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $results/${top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$top.lef
}
