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

# Macro clock pins leave the tree builder's view, or the builder gives the
# macros a tree of their own. Each gets a clone of its gate after the trees.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clk [$inst findITerm clk]
    dict set macro_clocks [$inst getName] [[[$clk getNet] getFirstOutput] getInst]
    $clk disconnect
  }
}

# Wire model fitted to the routes and extraction of the second full pass.
# Leaf clock nets route on M2 and M3 like signals, so clock wires are not
# estimated as M5.
set_wire_rc -clock -resistance 0.022 -capacitance 0.181
set_wire_rc -signal -resistance 0.030 -capacitance 0.195

set dbu [ord::microns_to_dbu 1.0]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set bins 8
set bin_width [expr {($core_right - $core_left) / $bins}]
set trunk_y 48.6
set stage_length 63.0
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set free_master [$db findMaster BUFx12f_ASAP7_75t_L]
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]

proc bin_of {x} {
  set bin [expr {int(($x - $::core_left) / $::bin_width)}]
  return [expr {max(0, min($::bins - 1, $bin))}]
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x * $::dbu - [$master getWidth] / 2)}] [expr {int($y * $::dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc clock_buffer {master name x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  place_at $inst $x $y
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc is_gate {iterm} {
  string match ICG* [[[$iterm getInst] getMaster] getName]
}

# Trunk: an H-tree of repeaters along the strip, from the west port to one
# tap in the middle of each of the eight bins. Every tap sees the same
# stages and wire lengths, so the trunk needs no balancing at either corner.
set trunk_count 0
proc trunk_segment {input from to} {
  set stages [expr {max(1, int(round(abs($to - $from) / $::stage_length)))}]
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$from + ($to - $from) * $stage / double($stages)}]
    set net [clock_buffer $::trunk_master core_clk_trunk_[incr ::trunk_count] $x $::trunk_y $net]
  }
  return $net
}
proc trunk_branch {input x half} {
  if {$half < $::bin_width / 2.0 - 0.01} {
    return [list $x $input]
  }
  set taps {}
  foreach end [list [expr {$x - $half}] [expr {$x + $half}]] {
    lappend taps {*}[trunk_branch [trunk_segment $input $x $end] $end [expr {$half / 2.0}]]
  }
  return $taps
}

set port_net [[$block findBTerm core_clk] getNet]
set root_loads [loads_of $port_net]
foreach iterm $root_loads {
  $iterm disconnect
}
set middle [expr {($core_left + $core_right) / 2.0}]
set trunk_end [trunk_segment $port_net [expr {$core_left + 0.5}] $middle]
set tap_nets {}
foreach {x net} [trunk_branch $trunk_end $middle [expr {($core_right - $core_left) / 4.0}]] {
  set bin [bin_of $x]
  dict set tap_nets $bin [clock_buffer $tap_master core_clk_tap_$bin $x $trunk_y $net]
}
puts "cts: trunk of $trunk_count buffers and [dict size $tap_nets] taps"

# Clock gates: one clone per bin that holds its loads, at their centroid.
# Registers that share a gate's net with lower gates move behind a buffer of
# their own, so that the balancing below can delay them apart.
set tree_nets {}
set groups {}

proc free_group {input sinks name} {
  lassign [centroid $sinks] x y
  set net [clock_buffer $::free_master $name $x $y $input]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::tree_nets $net
  lappend ::groups $net
}

proc gate_bins {gate} {
  set result {}
  foreach iterm [loads_of [[$gate findITerm GCLK] getNet]] {
    if {[is_gate $iterm]} {
      lappend result {*}[gate_bins [$iterm getInst]]
    } else {
      lappend result [bin_of [lindex [center $iterm] 0]]
    }
  }
  lsort -unique -integer $result
}

proc spread_gate {gate parents} {
  set out [[$gate findITerm GCLK] getNet]
  set lower {}
  set sinks {}
  foreach iterm [loads_of $out] {
    if {[is_gate $iterm]} {
      lappend lower [$iterm getInst]
    } else {
      dict lappend sinks [bin_of [lindex [center $iterm] 0]] $iterm
    }
  }
  set needed [gate_bins $gate]
  set keep [lindex $needed 0]
  foreach bin $needed {
    if {[dict exists $sinks $bin] && (![dict exists $sinks $keep] || [llength [dict get $sinks $bin]] > [llength [dict get $sinks $keep]])} {
      set keep $bin
    }
  }

  $gate swapMaster $::gate_master
  set outs {}
  foreach bin $needed {
    if {$bin == $keep} {
      set clone $gate
      set net $out
      [$gate findITerm CLK] disconnect
    } else {
      set clone [odb::dbInst_create $::block $::gate_master [$gate getName]_$bin]
      [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
      [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
      set net [odb::dbNet_create $::block [$out getName]_$bin]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
    }
    [$clone findITerm CLK] connect [dict get $parents $bin]
    if {[dict exists $sinks $bin]} {
      place_at $clone {*}[centroid [dict get $sinks $bin]]
    } else {
      place_at $clone [expr {$::core_left + ($bin + 0.5) * $::bin_width}] $::trunk_y
    }
    dict set outs $bin $net
  }

  foreach bin $needed {
    set net [dict get $outs $bin]
    set bin_sinks [expr {[dict exists $sinks $bin] ? [dict get $sinks $bin] : {}}]
    foreach iterm $bin_sinks {
      $iterm disconnect
    }
    if {[llength $lower]} {
      if {[llength $bin_sinks]} {
        free_group $net $bin_sinks [$net getName]_free
      }
    } else {
      foreach iterm $bin_sinks {
        $iterm connect $net
      }
      lappend ::tree_nets $net
      lappend ::groups $net
    }
  }
  foreach gate $lower {
    spread_gate $gate $outs
  }
}

set free {}
foreach iterm $root_loads {
  if {[is_gate $iterm]} {
    spread_gate [$iterm getInst] $tap_nets
  } else {
    dict lappend free [bin_of [lindex [center $iterm] 0]] $iterm
  }
}
dict for {bin sinks} $free {
  free_group [dict get $tap_nets $bin] $sinks core_clk_free_$bin
}

# The other clocks keep the builder's trees: their roots and gated nets are
# listed too, because a listed run builds nothing else
proc gated_nets {net} {
  set result [list $net]
  foreach iterm [loads_of $net] {
    if {[is_gate $iterm]} {
      lappend result {*}[gated_nets [[[$iterm getInst] findITerm GCLK] getNet]]
    }
  }
  return $result
}
foreach port {reg_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3} {
  lappend tree_nets {*}[gated_nets [clock_net $port]]
}
puts "cts: [llength $tree_nets] nets for the tree builder, [llength $groups] core groups"

# The builder splits its list on spaces, so the escaped names go unquoted
step clock_tree_synthesis {
  clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -dont_use_dummy_load -apply_ndr none
}

dict for {lane flops} $capture_flops {
  set root [clock_net rx_fclk$lane]
  foreach inst $flops {
    [$inst findITerm CLK] connect $root
  }
}

# Each macro gets a clone of its gate beside the pin, fed from its bin's tap
dict for {name gate} $macro_clocks {
  set inst [$block findInst $name]
  set pin [[$inst findITerm clk] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set gap [expr {2 * $dbu}]
  if {$px < ([$box xMin] + [$box xMax]) / 2} {
    set gx [expr {[$box xMin] - [$gate_master getWidth] - $gap}]
  } else {
    set gx [expr {[$box xMax] + $gap}]
  }
  set clone [odb::dbInst_create $block $gate_master $name.clock_gate]
  $clone setLocation $gx [expr {$py - [$gate_master getHeight] / 2}]
  $clone setPlacementStatus PLACED
  [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
  [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
  [$clone findITerm CLK] connect [dict get $tap_nets [bin_of [expr {$px / double($dbu)}]]]
  set net [odb::dbNet_create $block $name.clock]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  [$inst findITerm clk] connect $net
  lappend groups $net
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Balancing. The builder balances each net on its own, not the gated nets
# against each other, so every group that is early is delayed at its root
# by a string of buffers. A buffer adds 15 to 25 ps here, so groups less than
# one step early are left alone to avoid overshooting the latest.
proc sinks_below {net} {
  set result {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend result {*}[sinks_below [[$inst findITerm Y] getNet]]
    } else {
      lappend result "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $result
}

proc latest_arrival {net} {
  set latest 0.0
  foreach name [sinks_below $net] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

set delay_count 0
proc delay_group {net count} {
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set current $net
  for {set index 0} {$index < $count} {incr index} {
    set name [$net getName]_delay[incr ::delay_count]
    set input [odb::dbNet_create $::block $name]
    $input setSigType CLOCK
    $driver disconnect
    $driver connect $input
    set buffer [odb::dbInst_create $::block $::delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $current
    set current $input
  }
}

set delay_master [$db findMaster BUFx12f_ASAP7_75t_L]
set delay_step 25.0
step balance {
  for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    set arrivals {}
    foreach net $groups {
      dict set arrivals $net [latest_arrival $net]
    }
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    set delayed 0
    dict for {net arrival} $arrivals {
      set deficit [expr {$target - $arrival}]
      if {$deficit >= $delay_step} {
        delay_group $net [expr {int($deficit / $delay_step)}]
        incr delayed
      }
    }
    puts [format "cts: balance pass %d, latest %.1f ps, %d groups delayed" $pass $target $delayed]
    if {!$delayed} {
      break
    }
  }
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
