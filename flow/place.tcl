# Placement: timing-driven global placement at both corners, repair, legalization

source flow/lib.tcl

load_stage $results/2_2_pdn.odb $::env(FLOW_SDC)

# Wire model fitted to the routes and extraction of the second full pass
set_wire_rc -signal -resistance 0.030 -capacitance 0.195
set_wire_rc -clock -resistance 0.022 -capacitance 0.181

# Port buffers, so that every switching port sees one cell next to its pin
buffer_ports -inputs -outputs

step global_placement {
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
}

# Synchronizer stages side by side, with nothing but their own wire between
# them, so that the first stage keeps a whole period to resolve
set synchronizers [synchronizer_pairs]
foreach pair $synchronizers {
  lassign $pair first second
  lassign [$first getLocation] x y
  set x [expr {$x + [[$first getMaster] getWidth]}]
  $second setLocation $x $y
  set net [[$first findITerm QN] getNet]
  $net setDoNotTouch 1
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && $inst ne $first && $inst ne $second && [[$load getMTerm] getName] ni {SI SE}} {
      $inst setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          [$output getNet] setDoNotTouch 1
        }
      }
    }
  }
}
puts "place: [llength $synchronizers] synchronizers kept together"

# scan_en gets its own tree before the repair, which would chain it
source flow/scan_enable_tree.tcl
step scan_enable_tree {
  build_scan_enable_tree
}

step repair_design {
  estimate_parasitics -placement
  repair_design
}

# Setup repair on the placed netlist: sizing, buffering and threshold swaps
# for the few paths that miss, before the scan chains and the trees
step repair_timing {
  repair_timing -setup -setup_margin 0 -skip_last_gasp
}

step detailed_placement {
  detailed_placement
  check_placement -verbose
}

# New buffers join the supplies
global_connect

save_stage 3_place

# Reports at the slow corner
estimate_parasitics -placement
set handle [open $reports/3_place.txt w]
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts $handle [format "%d cells, %.1f um2" $cells $cell_area]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -corner slow] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    puts $handle [format "%-10s no constrained path" $clock]
  } else {
    puts $handle [format "%-10s WNS %8.1f ps  TNS %10.1f ps" $clock $worst $total]
  }
}
close $handle
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.txt
