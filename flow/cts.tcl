# Clock trees: lane capture flops on their pins' own clock, the core clock
# tree placed here, the other clocks by the tree builder, then timing repair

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

# Clock nets as the trunk's triple-width M6, signals as fitted to the routes
# and extraction of the second full pass
set_clock_wire_rc
set_wire_rc -signal -resistance 0.030 -capacitance 0.195

# Trunk and tap nets keep to M6 and M7 at double spacing and triple width.
# The deck forbids an even multiple of the minimum width on M4 to M7 (M6.W.3),
# so the double width is not drawable. The rule names M6 and M7 alone: a wide
# via stack down to a buffer pin broke Rect Only on M4 and M5 in the third
# full pass.
create_ndr -name clock_trunk -width {M6 *3 M7 *3} -spacing {M6 *2 M7 *2}

set dbu [ord::microns_to_dbu 1.0]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set bins 8
set bin_width [expr {($core_right - $core_left) / $bins}]
set trunk_y 48.6

proc bin_of {x} {
  set bin [expr {int(($x - $::core_left) / $::bin_width)}]
  return [expr {max(0, min($::bins - 1, $bin))}]
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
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
  set net [odb::dbNet_create $::block ${name}_net]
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
# The repeater and its spacing come from chains measured on M6 at double
# width (runs/clock_tree_rebuild.rst); the triple width is a little faster.
set stage_length 126.0
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_nets {}

set trunk_count 0
proc trunk_segment {input from to {y ""}} {
  if {$y eq ""} {
    set y $::trunk_y
  }
  set stages [expr {max(1, int(round(abs($to - $from) / $::stage_length)))}]
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$from + ($to - $from) * $stage / double($stages)}]
    set net [clock_buffer $::trunk_master core_clk_trunk_[incr ::trunk_count] $x $y $net]
    lappend ::trunk_nets $net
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

# Core clock sinks with the gates above them, at most two deep
set port_net [[$block findBTerm core_clk] getNet]
set sinks {}
set gates {}
proc collect_sinks {net path} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_gate $iterm]} {
      if {[llength $path] == 2} {
        error "cts: [$inst getName] is a third gate in a row"
      }
      lappend ::gates $inst
      collect_sinks [[$inst findITerm GCLK] getNet] [concat $path [list $inst]]
    } else {
      lappend ::sinks [list $iterm $path]
    }
  }
}
collect_sinks $port_net {}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
puts "cts: core_clk has [llength $sinks] sinks under [llength $gates] gates"

# Stream port registers, found through buffers from the m_axis ports
proc through_buffers {net direction} {
  set found {}
  if {$direction eq "in"} {
    set iterms [loads_of $net]
  } else {
    set iterms [list [$net getFirstOutput]]
  }
  foreach iterm $iterms {
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match INV* $name]} {
      set next [expr {$direction eq "in" ? [[$inst findITerm Y] getNet] : [[$inst findITerm A] getNet]}]
      lappend found {*}[through_buffers $next $direction]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]]} {
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    lappend port_registers {*}[through_buffers [$bterm getNet] $direction]
  }
}
set port_registers [lsort -unique $port_registers]
puts "cts: [llength $port_registers] stream port registers"

# The feed from the pin to the middle runs at the pin's height, below the
# trunk. On the trunk's own line it ran beside the left branch on the next
# track for 126 um, and the coupling made the left half 5 ps later than the
# right at both corners (trial C of runs/clock_trunk_corridor.rst).
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set feed_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
if {abs($feed_y - $trunk_y) < 1.0} {
  error "cts: core_clk pin at y = $feed_y um, on the trunk's line"
}
set trunk_end [trunk_segment $port_net [expr {$core_left + 0.5}] [expr {($core_left + $core_right) / 2.0}] $feed_y]
set trunk_ends {}
foreach {x net} [trunk_branch $trunk_end [expr {($core_left + $core_right) / 2.0}] [expr {($core_right - $core_left) / 4.0}]] {
  dict set trunk_ends [bin_of $x] $net
}
puts "cts: trunk of $trunk_count buffers to [dict size $trunk_ends] bins"

# Every sink sits three cells below its tap: two gate levels and a leaf
# buffer. A branch with one gate, or none, has a pad buffer in place of each
# missing gate, so that every branch has the same depth. The pad is a BUFx4f
# because its delay follows that of the ICGx4 within 3 ps at both corners
# over the loads used here. The first level sits at the tap, which keeps the
# tap nets short, the second a few microns from it towards its leaves, and
# the leaf buffers among their sinks.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set pad_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set leaf_size 20

# A leaf also spans at most 24 um (width plus height). A leaf of 20 flops
# over 25 x 17 um read 97 ps of slew at SS after routing on a BUFx8, since
# its wire sets the slew (fifth full pass).
set leaf_span 24.0
set macro_leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]

# Leaf buffers by the number of sinks, so that a small cluster is not early
proc leaf_master {count} {
  foreach {most name} {4 BUFx2_ASAP7_75t_SL 10 BUFx4f_ASAP7_75t_SL 1000000 BUFx6f_ASAP7_75t_SL} {
    if {$count <= $most} {
      return [$::db findMaster $name]
    }
  }
}
set leaf_fanout 6
set macro_fanout 2
set second_fanout 4
set second_offset 8.0

set macro_sinks {}
set groups {}
foreach sink $sinks {
  lassign $sink iterm path
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  } else {
    lassign [center $iterm] x y
  }
  set kind [expr {[lsearch -exact $port_registers $inst] >= 0 ? "port" : "core"}]
  dict lappend groups [list $path $kind] [list $iterm $x $y]
}

# Port registers stay in the bin of their centroid, on leaves of their own
set grouped {}
dict for {key items} $groups {
  lassign $key path kind
  if {$kind eq "port"} {
    set sum 0.0
    foreach item $items {
      set sum [expr {$sum + [lindex $item 1]}]
    }
    dict lappend grouped [list [bin_of [expr {$sum / [llength $items]}]] {*}$key] {*}$items
  } else {
    foreach item $items {
      dict lappend grouped [list [bin_of [lindex $item 1]] {*}$key] $item
    }
  }
}

# A group of a few flops joins the same group in a neighbouring bin, since a
# leaf with one or two flops runs early
set few [expr {$leaf_size / 4}]
foreach key [dict keys $grouped] {
  set items [dict get $grouped $key]
  lassign $key bin path kind
  if {[llength $items] >= $few || [lsearch -exact [lmap item $items {[[[lindex $item 0] getInst] getMaster] isBlock}] 1] >= 0} {
    continue
  }
  foreach other [list [expr {$bin - 1}] [expr {$bin + 1}]] {
    set target [list $other $path $kind]
    if {[dict exists $grouped $target] && [llength [dict get $grouped $target]] >= $few} {
      dict set grouped $target [concat [dict get $grouped $target] $items]
      dict unset grouped $key
      break
    }
  }
}

# A group wider than span (width plus height, um) splits at its widest gap
proc split_items {items size {span 1e9}} {
  if {[llength $items] < 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && $width + $height <= $span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  if {[llength $items] <= $size} {
    set gap -1.0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set step [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
      if {$step > $gap} {
        set gap $step
        set half $index
      }
    }
  }
  return [concat [split_items [lrange $sorted 0 $half-1] $size $span] [split_items [lrange $sorted $half end] $size $span]]
}

proc mean_of {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Gate clones: the first use keeps the original cell and net
set gate_uses {}
proc gate_clone {gate} {
  set count [expr {[dict exists $::gate_uses $gate] ? [dict get $::gate_uses $gate] : 0}]
  dict set ::gate_uses $gate [incr count]
  if {$count == 1} {
    $gate swapMaster $::gate_master
    return $gate
  }
  set out [[$gate findITerm GCLK] getNet]
  set clone [odb::dbInst_create $::block $::gate_master [$gate getName]_$count]
  [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
  [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
  set net [odb::dbNet_create $::block [$out getName]_$count]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  return $clone
}

# A gate clone or a pad, with its clock input left open
set pad_count 0
proc level_cell {gate x y} {
  if {$gate eq ""} {
    set cell [odb::dbInst_create $::block $::pad_master core_clk_pad_[incr ::pad_count]]
    set net [odb::dbNet_create $::block [$cell getName]_net]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    set input [$cell findITerm A]
  } else {
    set cell [gate_clone $gate]
    set net [[$cell findITerm GCLK] getNet]
    set input [$cell findITerm CLK]
  }
  place_at $cell $x $y
  return [list $input $net]
}

set leaf_count 0
set leaf_nets {}
set second_inputs {}
dict for {key items} $grouped {
  lassign $key bin path kind
  set hub_x [expr {$core_left + ($bin + 0.5) * $bin_width}]

  # Leaves, each macro on its own next to its pin
  set clusters {}
  set plain {}
  foreach item $items {
    if {[[[[lindex $item 0] getInst] getMaster] isBlock]} {
      lappend clusters [list $item]
    } else {
      lappend plain $item
    }
  }
  if {[llength $plain]} {
    lappend clusters {*}[split_items $plain $leaf_size $leaf_span]
  }
  set leaves {}
  foreach cluster $clusters {
    set name core_clk_leaf_[incr leaf_count]
    set iterm [lindex $cluster 0 0]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set master $macro_leaf_master
      set inst [odb::dbInst_create $block $master $name]
      set box [[$iterm getInst] getBBox]
      lassign [lrange [lindex $cluster 0] 1 2] x y
      set gap [expr {2.0 + [$master getWidth] / 2.0 / $dbu}]
      if {$x * $dbu < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] / double($dbu) - $gap}]
      } else {
        set x [expr {[$box xMax] / double($dbu) + $gap}]
      }
    } else {
      set inst [odb::dbInst_create $block [leaf_master [llength $cluster]] $name]
      lassign [mean_of $cluster] x y
    }
    place_at $inst $x $y
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach item $cluster {
      [lindex $item 0] connect $net
    }
    lappend leaf_nets $net
    lappend leaves [list $inst $x $y]
  }

  # Second level: a clone of the second gate, or a pad, for each chunk of leaves
  set second [expr {[llength $path] == 2 ? [lindex $path 1] : ""}]
  set macro_leaves {}
  set plain_leaves {}
  foreach leaf $leaves {
    if {[[lindex $leaf 0] getMaster] eq $macro_leaf_master} {
      lappend macro_leaves $leaf
    } else {
      lappend plain_leaves $leaf
    }
  }
  set chunks [split_items $plain_leaves $leaf_fanout]
  if {[llength $macro_leaves]} {
    lappend chunks {*}[split_items $macro_leaves $macro_fanout]
  }
  foreach chunk $chunks {
    if {![llength $chunk]} {
      continue
    }
    lassign [mean_of $chunk] x y
    set distance [expr {hypot($x - $hub_x, $y - $trunk_y)}]
    set step [expr {$distance > $second_offset ? $second_offset / $distance : 1.0}]
    lassign [level_cell $second [expr {$hub_x + ($x - $hub_x) * $step}] [expr {$trunk_y + ($y - $trunk_y) * $step}]] input net
    foreach leaf $chunk {
      [[lindex $leaf 0] findITerm A] connect $net
    }
    dict lappend second_inputs [list $bin [lindex $path 0]] $input
  }
}

# First level at the tap, at most second_fanout cells each
set first_inputs {}
dict for {key inputs} $second_inputs {
  lassign $key bin first
  set hub_x [expr {$core_left + ($bin + 0.5) * $bin_width}]
  for {set index 0} {$index < [llength $inputs]} {incr index $second_fanout} {
    lassign [level_cell $first $hub_x $trunk_y] input net
    dict lappend first_inputs $bin $input
    foreach load [lrange $inputs $index [expr {$index + $second_fanout - 1}]] {
      $load connect $net
    }
  }
}

# Taps: a bin with many first-level cells gets several taps side by side,
# each with at most tap_fanout of them, so that every tap drives about the
# same load. The extra tap inputs cost a few picoseconds on the trunk's last
# stage, against some 20 ps for one tap with all the load.
set tap_fanout 10
set tap_count 0
dict for {bin inputs} $first_inputs {
  set hub_x [expr {$core_left + ($bin + 0.5) * $bin_width}]
  set taps [expr {([llength $inputs] + $tap_fanout - 1) / $tap_fanout}]
  set nets {}
  for {set index 0} {$index < $taps} {incr index} {
    set net [clock_buffer $tap_master core_clk_tap_${bin}_$index $hub_x $trunk_y [dict get $trunk_ends $bin]]
    lappend nets $net
    lappend trunk_nets $net
    incr tap_count
  }
  set index 0
  foreach input $inputs {
    $input connect [lindex $nets [expr {$index % $taps}]]
    incr index
  }
}
puts "cts: $tap_count taps, [llength $leaf_nets] leaves, $pad_count pads, [dict size $gate_uses] gates in [tcl::mathop::+ {*}[dict values $gate_uses]] clones"

foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The other clocks keep the builder's trees: their roots and gated nets are
# listed, because a listed run builds nothing else
proc gated_nets {net} {
  set result [list $net]
  foreach iterm [loads_of $net] {
    if {[is_gate $iterm]} {
      lappend result {*}[gated_nets [[[$iterm getInst] findITerm GCLK] getNet]]
    }
  }
  return $result
}
set tree_nets {}
foreach port {reg_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3} {
  lappend tree_nets {*}[gated_nets [clock_net $port]]
}

# These trees are built in SLVT, their gates too. With LVT buffers and RVT
# entry gates, lane 3 reached 167.9 ps of insertion at SS against its limit
# of 150 ps (fourth full pass).
foreach net $tree_nets {
  foreach iterm [loads_of $net] {
    if {[is_gate $iterm]} {
      set gate [$iterm getInst]
      regsub {_ASAP7_75t_(L|R)$} [[$gate getMaster] getName] _ASAP7_75t_SL name
      $gate swapMaster [$db findMaster $name]
    }
  }
}

# The builder splits its list on spaces, so the escaped names go unquoted
step clock_tree_synthesis {
  clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable -dont_use_dummy_load -apply_ndr none
}

dict for {lane flops} $capture_flops {
  set root [clock_net rx_fclk$lane]
  foreach inst $flops {
    [$inst findITerm CLK] connect $root
  }
}

# The builder puts each lane's root buffer among the lane's sinks, so that the
# pin itself drives the wire to it. Lane 3's logic lies some 45 um from its
# pin, and in candidate A of release 1.3 the pin drove 12.8 fF over 54 um to
# its root buffer. That lane had the most insertion (150.1 ps at SS against
# the limit of 150 ps), and the early timing model of its clock was the
# read-back's one miss (1.19 ps optimistic at FF), where the chip's timer
# sees the pin as one lump of capacitance and the block sees the wire. Each
# lane's root buffer moves into the first row under its pin, so that the
# buffer drives that wire; the stage legalizes it below.
set core_box [$block getCoreArea]
foreach lane {0 1 2 3} {
  set bterm [$block findBTerm rx_fclk$lane]
  set root_buffer [$block findInst clkbuf_0_rx_fclk$lane]
  if {$root_buffer eq "NULL"} {
    error "cts: the builder left no root buffer clkbuf_0_rx_fclk$lane"
  }
  if {[[[$root_buffer findITerm A] getNet] getName] ne [[$bterm getNet] getName]} {
    error "cts: clkbuf_0_rx_fclk$lane is not on its pin's net"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$root_buffer getMaster] getWidth]
  $root_buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}] [$core_box yMin]
  $root_buffer setPlacementStatus PLACED
}

# Synchronizers, in every clock's tree: the second stage of each pair moves
# to its first stage's leaf, so that only wire lies between their clock
# pins. Both must be under the same gates, or the move would change what
# clocks the second stage.
# The builder's trees: the net above the clock buffers, at a gate or a port
proc clock_root {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return $net
  }
  set cell [$driver getInst]
  if {[string match BUF* [[$cell getMaster] getName]]} {
    return [clock_root [[$cell findITerm A] getNet]]
  }
  return $net
}

set pairs [synchronizer_pairs]
set sink_paths {}
foreach sink $sinks {
  dict set sink_paths [[lindex $sink 0] getInst] [lindex $sink 1]
}
set moved 0
foreach pair $pairs {
  lassign $pair first second
  if {[dict exists $sink_paths $first] && [dict exists $sink_paths $second]} {
    set same [expr {[dict get $sink_paths $first] eq [dict get $sink_paths $second]}]
  } else {
    set same [expr {[clock_root [[$first findITerm CLK] getNet]] eq [clock_root [[$second findITerm CLK] getNet]]}]
  }
  if {!$same} {
    puts "cts: [$first getName] and [$second getName] are under different gates, left apart"
    continue
  }
  set leaf [[$first findITerm CLK] getNet]
  if {[[$second findITerm CLK] getNet] ne $leaf} {
    [$second findITerm CLK] disconnect
    [$second findITerm CLK] connect $leaf
    incr moved
  }
}
puts "cts: [llength $pairs] synchronizers, $moved second stages moved to their first stage's leaf"

global_connect
detailed_placement

# Leaf balancing on the legal placement. A branch with light levels above
# its leaves arrives early, so its leaf buffer is swapped for the slowest
# size that keeps its flops no later than the latest leaf, without derates.
# Only SLVT sizes are used, and more than ten sinks keep at least a BUFx4f,
# to hold the clock slew at the flops (slower Vt and a slowed pad above the
# leaf broke 60 ps at TT).
#
# Before that, a leaf whose sinks see more than 50 ps of slew at SS on this
# estimate is sized up, and no slower size may take it past 50 ps. Routing
# added up to 37% to the estimate, and 20 flops spread over 24 um on a BUFx4f
# broke 60 ps at TT (fourth full pass). A larger leaf can overlap its
# neighbours, so the stage legalizes again after the balancing.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# Lane trees. The builder takes each lane's eight FIFO entry gates for macros,
# gives them a tree of their own, and delays the register tree to match by a
# chain of delay buffers (delaybuf_*). On lane 3 of candidate A of release
# 1.3 that chain put the register branch 11 ps behind the gated branches at
# SS on this estimate, and the lane's insertion at 150.1 ps after routing,
# against its limit of 150 ps. While a lane's register branch arrives more
# than 3 ps after its gated branches, the delay buffer nearest the register
# root that drives nothing but the next buffer of the chain comes out, so
# that the lane's latest arrival falls to the gated branches'. The arrivals
# are the latest of both edges at SS, each less its edge's time, without
# derates.
proc pin_latest {pin clock} {
  set latest -1e9
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach property {arrival_max_rise arrival_max_fall} edge {0.0 1.0} {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival]} {
      set latest [expr {max($latest, $arrival - $edge * $half)}]
    }
  }
  return $latest
}

# The instances between a clock pin's net and the port, nearest first
proc drivers_above {net} {
  set chain {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return $chain
    }
    set inst [$driver getInst]
    lappend chain $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
}

proc lane_branches {lane} {
  set registers -1e9
  set gated -1e9
  set chain {}
  foreach pin [all_registers -clock rx_fclk$lane -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match "u_lane$lane.capture_*" [$inst getName]]} {
      continue
    }
    set above [drivers_above [[$inst findITerm CLK] getNet]]
    set arrival [pin_latest $pin rx_fclk$lane]
    if {[lsearch -glob [lmap cell $above {[$cell getMaster] getName}] ICG*] >= 0} {
      set gated [expr {max($gated, $arrival)}]
    } else {
      set registers [expr {max($registers, $arrival)}]
      set chain $above
    }
  }
  return [list $registers $gated $chain]
}

step lane_delay_buffers {
  foreach lane {0 1 2 3} {
    while {1} {
      lassign [lane_branches $lane] registers gated chain
      puts [format "cts: lane %d register branch %.1f ps, gated branches %.1f ps at SS" $lane $registers $gated]
      if {$registers <= $gated + 3.0} {
        break
      }
      set removable ""
      foreach inst $chain {
        set out [$inst findITerm Y]
        if {[string match delaybuf_* [$inst getName]] && $out ne "NULL"
            && [llength [[$out getNet] getITerms]] == 2} {
          set removable $inst
          break
        }
      }
      if {$removable eq ""} {
        puts "cts: lane $lane has no delay buffer left to remove"
        break
      }
      set input [[$removable findITerm A] getNet]
      set output [[$removable findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $removable} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      puts "cts: lane $lane delay buffer [$removable getName] removed"
      odb::dbInst_destroy $removable
      odb::dbNet_destroy $output
      estimate_parasitics -placement
    }
  }
}

proc leaf_arrival {net} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

proc leaf_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
set leaf_slew_limit 50.0
set leaf_upsizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}

set leaf_sizes {
  4 {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
  10 {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
  1000000 {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
}

proc slow_down {cell names net arrival target} {
  set index [lsearch -exact $names [[$cell getMaster] getName]]
  while {$arrival < $target - 3.0 && $index >= 0 && $index < [llength $names] - 1} {
    set previous [$cell getMaster]
    $cell swapMaster [$::db findMaster [lindex $names [incr index]]]
    set next [leaf_arrival $net]
    if {$next > $target || [leaf_slew $net] > $::leaf_slew_limit} {
      $cell swapMaster $previous
      break
    }
    set arrival $next
    incr ::swapped
  }
  return $arrival
}
# A leaf far out on a long second-level net is slower after routing than this
# estimate has it, and a small leaf the most: in candidate A of release 1.3,
# leaves of BUFx2 and BUFx3 on second-level nets of over 80 um (the pads of
# the filterbank's block gates) arrived 12 ps later on average and up to
# 34 ps later than the other leaves against the estimate, which made them
# the latest of the tree at SS (338 ps) and at FF. Leaves on second-level
# nets of more than 75 um (width plus height of the net's pins) are BUFx4f
# at least, and are not slowed.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}
set long_input_span 75.0
set long_input_leaves {}

step balance_leaves {
  set long_upsized 0
  foreach net $leaf_nets {
    set leaf [[$net getFirstOutput] getInst]
    if {[$leaf getMaster] eq $macro_leaf_master} {
      continue
    }
    if {[net_span [[$leaf findITerm A] getNet]] > $long_input_span} {
      lappend long_input_leaves $leaf
      if {[lsearch -exact {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL} [[$leaf getMaster] getName]] >= 0} {
        $leaf swapMaster [$db findMaster BUFx4f_ASAP7_75t_SL]
        incr long_upsized
      }
    }
  }
  puts "cts: [llength $long_input_leaves] leaves on second-level nets over $long_input_span um, $long_upsized made BUFx4f"

  set upsized 0
  foreach net $leaf_nets {
    set leaf [[$net getFirstOutput] getInst]
    set index [lsearch -exact $leaf_upsizes [[$leaf getMaster] getName]]
    while {$index >= 0 && $index < [llength $leaf_upsizes] - 1 && [leaf_slew $net] > $leaf_slew_limit} {
      $leaf swapMaster [$db findMaster [lindex $leaf_upsizes [incr index]]]
      incr upsized
    }
  }
  puts "cts: $upsized leaf size steps up for slew"

  set arrivals {}
  foreach net $leaf_nets {
    dict set arrivals $net [leaf_arrival $net]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  set swapped 0
  foreach net $leaf_nets {
    set leaf [[$net getFirstOutput] getInst]
    if {[$leaf getMaster] eq $macro_leaf_master || [lsearch -exact $long_input_leaves $leaf] >= 0} {
      continue
    }
    set count [expr {[llength [$net getITerms]] - 1}]
    foreach {most names} $leaf_sizes {
      if {$count <= $most} {
        break
      }
    }
    slow_down $leaf $names $net [dict get $arrivals $net] $target
  }
  puts [format "cts: leaves balanced to %.1f ps, %d swaps" $target $swapped]
}
detailed_placement

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/scan_reorder.tcl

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
