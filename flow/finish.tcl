# Fill, final database, DEF and netlist of the routed block

source flow/lib.tcl

load_stage $results/5_3_eco.odb $::env(FLOW_SDC)

# Fill after detailed routing, as the kit's own flow does: the router then
# reads 170,000 fewer instances, which it holds in memory (45 GB at 14
# threads with the fill in place). Fill cells have only their rails, under
# the grid's M1 followpins. Each threshold flavour has its own implant, so
# each gets its own fill.
set fillers {}
foreach vt $vt_list {
  foreach cell {FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

save_stage 6_final
write_def $results/6_final.def
# Fill and taps have no signal pins and stay out of the netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/6_final.v
write_verilog -include_pwr_gnd -remove_cells $physical $results/6_final_power.v

# Routed figures at both corners, from the placement estimate of the routed wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_figures $reports/6_final.txt
report_design_area
