# Clock trees: lane capture flops on their pins' own clock, the trees, macro
# clock pins hung on the register tree, then timing repair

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

# Each lane's capture flops leave the tree builder's view. They go back on the
# lane's root net, behind the same kind of port buffer as their data, so that
# data and clock reach them with nearly the same delay.
set capture_flops {}
foreach lane {0 1 2 3} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "u_lane$lane.capture_*" [$inst getName]]} {
      lappend flops $inst
      [$inst findITerm CLK] disconnect
    }
  }
  if {[llength $flops] != 10} {
    error "cts: lane $lane has [llength $flops] capture flops, not 10"
  }
  dict set capture_flops $lane $flops
}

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

dict for {lane flops} $capture_flops {
  set root [clock_net rx_fclk$lane]
  foreach inst $flops {
    [$inst findITerm CLK] connect $root
  }
}

# Each macro gets a clock buffer next to its pin, fed from the net that feeds
# the nearest leaf buffer of its old branch, so it sits at the leaves' level
proc leaf_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      set below [leaf_drivers [[$inst findITerm Y] getNet]]
      if {[llength $below]} {
        lappend drivers {*}$below
      } else {
        lappend drivers $inst
      }
    }
  }
  return $drivers
}
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
dict for {name net} $macro_clocks {
  set inst [$block findInst $name]
  set pin [[$inst findITerm clk] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set source $net
  set best_distance 0
  set best ""
  foreach driver [leaf_drivers $net] {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set source [[$best findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master $name.clock_buffer]
  set box [$inst getBBox]
  set gap [expr {2 * [ord::microns_to_dbu 1.0]}]
  if {$px < ([$box xMin] + [$box xMax]) / 2} {
    set bx [expr {[$box xMin] - [$buffer_master getWidth] - $gap}]
  } else {
    set bx [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $bx [expr {$py - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set leaf [odb::dbNet_create $block $name.clock]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  [$inst findITerm clk] connect $leaf
  puts [format "cts: %s fed from %s, %.1f um from the nearest leaf buffer" $name [$source getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

step repair_clock_nets {
  repair_clock_nets
}
# Hold first, then setup on the worst fifth of the failing endpoints. On the
# placement of commit 4e721fe this took 6 and 4 minutes (runs/first_full_pass.rst).
step repair_timing {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 10
  repair_timing -setup -setup_margin 0 -repair_tns 20 -skip_last_gasp
}

step detailed_placement {
  detailed_placement
  check_placement -verbose
}
global_connect

save_stage 4_cts

# Reports at both corners
estimate_parasitics -placement
report_clock_skew -scenes slow > $reports/4_cts_skew.txt
report_clock_skew -scenes fast >> $reports/4_cts_skew.txt
report_clock_latency -include_internal_latency -scenes slow > $reports/4_cts_latency.txt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $reports/4_cts_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/4_cts_hold.txt
report_figures $reports/4_cts.txt
