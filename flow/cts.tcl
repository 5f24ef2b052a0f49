# Clock trees: a capture clock net for each lane's pin flops, the trees,
# macro clock pins hung on the register tree, then timing repair

source flow/lib.tcl

load_stage $results/3_3_scan.odb $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# Clock net as the cells see it, behind the port buffer
proc clock_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Each lane's capture flops take their clock from one buffer of their own next
# to them, so that they see nearly the pin's own edge, like their data
set capture_buffers {}
foreach lane {0 1 2 3} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "u_lane$lane.capture_*" [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 10} {
    error "cts: lane $lane has [llength $flops] capture flops, not 10"
  }
  set x 0
  set y 0
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    incr x $fx
    incr y $fy
  }
  set name u_lane$lane.capture_clock_buffer
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] $name]
  $buffer setLocation [expr {$x / 10}] [expr {$y / 10}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [clock_net rx_fclk$lane]
  set net [odb::dbNet_create $block u_lane$lane.capture_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach inst $flops {
    set clk [$inst findITerm CLK]
    $clk disconnect
    $clk connect $net
  }
  lappend capture_buffers $name
}
global_connect
detailed_placement

# Macro clock pins leave the tree builder's view and return on the register
# tree, or the builder gives the macros a tree of their own, far from the flops'
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clk [$inst findITerm clk]
    dict set macro_clocks [$inst getName] [$clk getNet]
    $clk disconnect
  }
}

# Clock wires are routed on M5 and above
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

step clock_tree_synthesis {
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -balance_levels -dont_use_dummy_load
}

# Each macro takes the leaf net of its old branch whose driver is nearest
proc leaf_nets {net} {
  set leaves {}
  set loads_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [string match clk* [$inst getName]]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } else {
      set loads_flops 1
    }
  }
  if {$loads_flops} {
    lappend leaves $net
  }
  return $leaves
}
dict for {name net} $macro_clocks {
  set inst [$block findInst $name]
  set pin [[$inst findITerm clk] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    set best $net
  }
  [$inst findITerm clk] connect $best
  puts [format "cts: %s on %s, driver %.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

step repair_clock_nets {
  repair_clock_nets
}
step repair_timing {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 15
}
step detailed_placement {
  detailed_placement
  check_placement -verbose
}
global_connect

save_stage 4_cts

# Reports at both corners
estimate_parasitics -placement
report_clock_skew -corner slow > $reports/4_cts_skew.txt
report_clock_skew -corner fast >> $reports/4_cts_skew.txt
report_clock_latency -include_internal_latency > $reports/4_cts_latency.txt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $reports/4_cts_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/4_cts_hold.txt
report_worst_slack -max -corner slow > $reports/4_cts.txt
report_worst_slack -min -corner fast >> $reports/4_cts.txt
report_tns -corner slow >> $reports/4_cts.txt
