# Scan chains reordered on the built clock trees

set block [ord::get_db_block]

proc scan_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Clock leaf: the cell that drives the flop's clock pin
proc scan_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [scan_driver $net]
  if {$driver eq ""} {
    return [$net getName]
  }
  return [$driver getName]
}

# Gate group: the nearest clock gate or group buffer above the leaf
proc scan_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [string match *_free* [$driver getName]]} {
      return [$driver getName]
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    set net [$next getNet]
  }
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_arrival {inst} {
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
  if {![string is double -strict $arrival]} {
    return 0.0
  }
  return $arrival
}

# A first stage shifts into its own second stage, as in the stitching
set second_stage {}
set first_stage_of {}
foreach pair [synchronizer_pairs] {
  dict set second_stage {*}$pair
  dict set first_stage_of [lindex $pair 1] [lindex $pair 0]
}

# Nearest-neighbour walk through a leaf's flops, from a given point
proc walk {insts from} {
  set order {}
  while {[llength $insts]} {
    lassign $from x y
    set best -1
    set index 0
    foreach inst $insts {
      if {[dict exists $::first_stage_of $inst] && [lsearch -exact $insts [dict get $::first_stage_of $inst]] >= 0} {
        incr index
        continue
      }
      lassign [flop_center $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    while {$best >= 0} {
      set inst [lindex $insts $best]
      lappend order $inst
      set insts [lreplace $insts $best $best]
      set best -1
      if {[dict exists $::second_stage $inst]} {
        set best [lsearch -exact $insts [dict get $::second_stage $inst]]
      }
    }
    set from [flop_center $inst]
  }
  return $order
}

# A shift path needs hold buffers when its capture flop is clocked later than
# its launch flop, as happens wherever a chain crosses between gate groups in
# the order of location. The leaves therefore go from the latest clock to the
# earliest, so that a shift path stays on its leaf or launches from a later
# one. Each leaf is walked from where the chain stands.
proc leaf_order {insts from} {
  set leaves {}
  foreach inst $insts {
    dict lappend leaves [scan_leaf $inst] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [clock_arrival $inst]}]
    }
    lappend keyed [list [format %.1f [expr {$sum / [llength $members]}]] [scan_group [lindex $members 0]] $leaf]
  }
  set order {}
  foreach item [lsort -real -decreasing -index 0 [lsort -index 1 $keyed]] {
    set walked [walk [dict get $leaves [lindex $item 2]] $from]
    lappend order {*}$walked
    set from [flop_center [lindex $walked end]]
  }
  return $order
}

# Crossings and length of a chain's shift paths
proc chain_figures {insts} {
  set leaves 0
  set groups 0
  set later 0
  set length 0
  set previous ""
  foreach inst $insts {
    if {$previous ne ""} {
      if {[scan_leaf $previous] ne [scan_leaf $inst]} {
        incr leaves
        if {[scan_group $previous] ne [scan_group $inst]} {
          incr groups
        }
        if {[clock_arrival $inst] > [clock_arrival $previous] + 1.0} {
          incr later
        }
      }
      lassign [flop_center $previous] x0 y0
      lassign [flop_center $inst] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  return [list $leaves $groups $later [expr {round([ord::dbu_to_microns $length])}]]
}

# Chains as stitched. The stitched file is read, never the reordered one, so
# that a rerun of the clock stage starts from the scan stage's order.
set flop_names {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flop_names [string map {\\ {}} [$inst getName]] $inst
  }
}
set chains {}
set handle [open $results/scan_chains_stitched.txt]
while {[gets $handle line] >= 0} {
  lassign $line chain name
  if {![dict exists $flop_names $name]} {
    error "scan_reorder: no scan flop $name"
  }
  dict lappend chains $chain [dict get $flop_names $name]
}
close $handle
set listed [llength [concat {*}[dict values $chains]]]
if {$listed != [dict size $flop_names]} {
  error "scan_reorder: the chain file lists $listed of [dict size $flop_names] scan flops"
}

# New order: every chain keeps its flops and its first and last flop, and the
# lane chains keep their falling-edge flops ahead of the rising-edge ones
set ordered {}
dict for {chain insts} $chains {
  set head [lindex $insts 0]
  set tail [lindex $insts end]
  set from [flop_center $head]
  set order [list $head]
  set falling {}
  set rising {}
  foreach inst [lrange $insts 1 end-1] {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  foreach part [list $falling $rising] {
    if {[llength $part]} {
      lappend order {*}[leaf_order $part $from]
      set from [flop_center [lindex $order end]]
    }
  }
  lappend order $tail
  if {[llength $order] != [llength $insts]} {
    error "scan_reorder: chain $chain has [llength $order] flops after the reorder, [llength $insts] before"
  }
  dict set ordered $chain $order
}

# Flop behind a scan input, through buffers
proc scan_predecessor {inst} {
  set net [[$inst findITerm SI] getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# odb refuses to move a pin on or off a net that is kept from repair, such as
# the net behind a synchronizer's first stage. The mark is lifted for the move
# and set again.
proc scan_connect {iterm net} {
  set marked {}
  foreach touched [list [$iterm getNet] $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend marked $touched
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach touched $marked {
    $touched setDoNotTouch 1
  }
}

# Restitch. The predecessor is traced in the netlist, where the scan stage's
# repair may have put buffers between two flops. Buffers left driving nothing
# go.
set moved 0
set orphans {}
dict for {chain order} $ordered {
  set previous ""
  foreach inst $order {
    if {$previous ne "" && [scan_predecessor $inst] ne $previous} {
      set si [$inst findITerm SI]
      lappend orphans [$si getNet]
      scan_connect $si [[$previous findITerm QN] getNet]
      incr moved
    }
    set previous $inst
  }
}
set removed 0
set gone {}
set orphans [lsort -unique $orphans]
while {[llength $orphans]} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[dict exists $gone $net] || [llength [$net getBTerms]] || [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]} {
    continue
  }
  set driver [scan_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict set gone $net 1
  lappend orphans $input
  incr removed
}
puts "scan_reorder: $moved scan inputs moved, $removed buffers removed"

set report [open $reports/4_cts_scan_order.txt w]
puts $report [format "%-6s %6s %18s %18s %18s %18s" chain flops "leaf crossings" "group crossings" "to later clock" "length (um)"]
set totals [lrepeat 8 0]
dict for {chain order} $ordered {
  set figures [concat [chain_figures [dict get $chains $chain]] [chain_figures $order]]
  set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
  lassign $figures leaves groups later length new_leaves new_groups new_later new_length
  puts $report [format "%-6s %6d %8d -> %6d %8d -> %6d %8d -> %6d %8d -> %6d" $chain [llength $order] \
    $leaves $new_leaves $groups $new_groups $later $new_later $length $new_length]
}
lassign $totals leaves groups later length new_leaves new_groups new_later new_length
puts $report [format "%-6s %6d %8d -> %6d %8d -> %6d %8d -> %6d %8d -> %6d" all $listed \
  $leaves $new_leaves $groups $new_groups $later $new_later $length $new_length]
close $report

# Chain order for the shift simulation
set handle [open $results/scan_chains.txt w]
dict for {chain order} $ordered {
  foreach inst $order {
    puts $handle "$chain [string map {\\ {}} [$inst getName]]"
  }
}
close $handle

# The moved scan nets get their buffers again
step scan_repair_design {
  estimate_parasitics -placement
  repair_design
}
