# Scan stitching by location on the placed design
#
# Thirteen chains: 0 to 7 on core_clk, 8 to 11 on the lane clocks, 12 on
# reg_clk. A lane chain starts with its falling-edge flops, because its scan
# input is launched on the falling edge. No chain ends on a synchronizer's
# first stage. The scan flops have only QN, so every stage inverts.

source flow/lib.tcl

load_stage $results/3_place.odb $::env(FLOW_SDC)
set_wire_rc -signal -resistance 0.030 -capacitance 0.195
set_wire_rc -clock -resistance 0.022 -capacitance 0.181

set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL" || $next eq ""} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL" || $next eq ""} {
      error "scan: cannot follow clock through [$inst getName] ([[$inst getMaster] getName])"
    }
    set net [$next getNet]
  }
}

# Scan flops by chain clock
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  dict lappend domains $clock $inst
}
dict for {clock insts} $domains {
  puts "scan: $clock [llength $insts] flops"
}

proc location {inst} {
  return [$inst getLocation]
}

# Snake through columns of the given width, so that neighbours in a chain are
# neighbours on the die
proc snake {insts column} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set index [expr {int($x / $column)}]
    if {$index % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $index $y $x $inst]
  }
  return [lmap item [lsort -index 1 -integer [lsort -index 0 -integer [lsort -index 2 -integer $keyed]]] {lindex $item 3}]
}

set column [expr {10 * [ord::microns_to_dbu 1.0]}]

# core_clk: eight slices of equal flop count, west to east
set core [dict get $domains core_clk]
set core [lmap item [lsort -integer -index 0 [lmap inst $core {list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
set chains {}
set per_chain [expr {int(ceil([llength $core] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
  set slice [lrange $core [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  dict set chains $chain [snake $slice $column]
}

# Lanes: falling-edge flops first
foreach lane {0 1 2 3} {
  set falling {}
  set rising {}
  foreach inst [dict get $domains rx_fclk$lane] {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  dict set chains [expr {8 + $lane}] [concat [snake $falling $column] [snake $rising $column]]
}

dict set chains 12 [snake [dict get $domains reg_clk] $column]

set counted 0
dict for {chain insts} $chains {
  incr counted [llength $insts]
}
set total [llength [concat {*}[dict values $domains]]]
if {$counted != $total || [dict size $domains] != 6} {
  error "scan: $counted flops in chains of $total in [dict size $domains] clock domains"
}

# The last flop may not be a synchronizer's first stage: move such a flop
# one place up the chain
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc first_stage {inst} {
  return [string match {*stage\[0\]*} [plain_name $inst]]
}
dict for {chain insts} $chains {
  set last [expr {[llength $insts] - 1}]
  while {[first_stage [lindex $insts $last]]} {
    incr last -1
  }
  if {$last != [llength $insts] - 1} {
    set tail [lrange $insts $last end]
    set insts [concat [lrange $insts 0 [expr {$last - 1}]] [lrange $tail 1 end] [list [lindex $tail 0]]]
    dict set chains $chain $insts
  }
}

# Net on a pin, made if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The port's net as the chain sees it: through the port buffer, if there is one
proc port_net {name direction} {
  set bterm [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set buffer [$iterm getInst]
      if {$direction eq "in"} {
        return [[$buffer findITerm Y] getNet]
      }
      return [[$buffer findITerm A] getNet]
    }
  }
  return $net
}

# Stitch
set report [open $reports/3_3_scan.txt w]
dict for {chain insts} $chains {
  set previous [port_net "scan_in\[$chain\]" in]
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [pin_net [$inst findITerm QN] "scan_q_[incr ::scan_nets]"]
  }

  # The scan output was tied off until now. Its port buffer, or the port
  # itself, moves from the tie net to the last flop.
  set last_net [[[lindex $insts end] findITerm QN] getNet]
  set bterm [$block findBTerm "scan_out\\\[$chain\\\]"]
  set tie_net ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set input [[$iterm getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $last_net
    }
  }
  if {$tie_net eq ""} {
    set tie_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $last_net
  }
  set loads 0
  set tie ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
    error "scan: scan_out $chain was not tied off"
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set first [lindex $insts 0]
  set last [lindex $insts end]
  set clock [clock_source [$first findITerm CLK]]
  puts $report [format "chain %2d  %-9s %6d flops  first %s  last %s" $chain $clock [llength $insts] [plain_name $first] [plain_name $last]]
}
close $report

# Stitched order, one line per flop, for the shift simulation
set handle [open $results/scan_chains.txt w]
dict for {chain insts} $chains {
  foreach inst $insts {
    puts $handle "$chain [plain_name $inst]"
  }
}
close $handle

# Long scan nets get buffers; the flops keep their places
step repair_design {
  estimate_parasitics -placement
  repair_design
}
step detailed_placement {
  detailed_placement
  check_placement -verbose
}
global_connect

save_stage 3_3_scan
