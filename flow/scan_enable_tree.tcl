# Buffer tree of scan_en, built by location
#
# scan_en reaches the scan enable of every flop and clock gate, about 14,800
# pins, and function times it at half a core_clk period. Left to the placer's
# repair, the net became a chain of some 50 buffers along the rows (6 ns).
# The loads go into bins of the strip, a leaf buffer drives each bin, and
# each level above drives the buffers of a few bins, up to the port buffer.

proc scan_enable_cluster {items width height limit} {
  set bins [dict create]
  foreach item $items {
    lassign $item x y
    dict lappend bins [list [expr {int($x / $width)}] [expr {int($y / $height)}]] $item
  }
  set clusters {}
  dict for {key members} $bins {
    set members [lsort -real -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $limit} {
      lappend clusters [lrange $members $first [expr {$first + $limit - 1}]]
    }
  }
  return $clusters
}

proc scan_enable_level {block parent_net clusters master level} {
  set db [ord::get_db]
  set buffer_master [$db findMaster $master]
  set made {}
  set index 0
  foreach members $clusters {
    set name scan_enable_tree_${level}_$index
    set net [odb::dbNet_create $block ${name}_net]
    set x 0.0
    set y 0.0
    foreach member $members {
      lassign $member member_x member_y term
      $term disconnect
      $term connect $net
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    lappend made [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $made
}

proc build_scan_enable_tree {} {
  set block [ord::get_db_block]
  set port_net [$block findNet scan_en]
  set input_buffer ""
  foreach term [$port_net getITerms] {
    if {[$term isInputSignal]} {
      set input_buffer [$term getInst]
    }
  }
  if {$input_buffer eq "" || [llength [$port_net getITerms]] != 1} {
    error "scan_en tree: the port net must drive exactly one port buffer"
  }
  # Buffers that the timing-driven placement put on the net come out first
  rsz::unbuffer_net_cmd [get_nets -of_objects [get_pins [$input_buffer getName]/Y]]
  set tree_net [[$input_buffer findITerm Y] getNet]

  set items {}
  foreach term [$tree_net getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] x y
      lappend items [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $term]
    }
  }
  set loads [llength $items]
  if {$loads < 10000} {
    error "scan_en tree: only $loads scan enable pins on the port buffer"
  }

  # Leaves of about 40 pins in 12 x 12 um, then 8 leaves, then 8 of those
  set leaves [scan_enable_level $block $tree_net [scan_enable_cluster $items 12.0 12.0 40] BUFx6f_ASAP7_75t_L 1]
  set second [scan_enable_level $block $tree_net [scan_enable_cluster $leaves 48.0 24.0 8] BUFx12f_ASAP7_75t_L 2]
  set third [scan_enable_level $block $tree_net [scan_enable_cluster $second 100.0 100.0 8] BUFx16f_ASAP7_75t_SL 3]
  puts [format "scan_en tree: %d pins, %d leaves, %d and %d buffers above them, %d on the port buffer" \
    $loads [llength $leaves] [llength $second] [llength $third] [llength $third]]
}
