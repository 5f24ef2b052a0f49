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

proc port_place {name} {
  set bterm [find_port $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc first_stage {inst} {
  return [string match {*stage\[0\]*} [plain_name $inst]]
}

# Flop nearest a port, leaving out those already taken
proc nearest {insts place {skip {}}} {
  lassign $place px py
  set best ""
  foreach inst $insts {
    if {[dict exists $skip $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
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

# Every chain starts on the flop nearest its scan input and ends on the flop
# nearest its scan output, so that the port paths stay short. A core chain on
# a west slice reaches its slice through flop-to-flop shift paths, which have
# the whole shift period, instead of through its ports, which have half a
# core period in function.
set taken {}
set heads {}
set tails {}
set core [dict get $domains core_clk]
for {set chain 0} {$chain < 8} {incr chain} {
  set eligible [lmap inst $core {expr {[first_stage $inst] ? [continue] : $inst}}]
  set tail [nearest $eligible [port_place "scan_out\[$chain\]"] $taken]
  dict set taken $tail 1
  dict set tails $chain $tail
  set head [nearest $eligible [port_place "scan_in\[$chain\]"] $taken]
  dict set taken $head 1
  dict set heads $chain $head
}

# A first stage shifts into its own second stage, which stands beside it, so
# that the net between them, which repair leaves alone, gains one short branch
set second_stage {}
set first_stage_of {}
foreach pair [synchronizer_pairs] {
  dict set second_stage {*}$pair
  dict set first_stage_of [lindex $pair 1] [lindex $pair 0]
}
proc pair_up {insts} {
  set members {}
  foreach inst $insts {
    dict set members $inst 1
  }
  set order {}
  set placed {}
  foreach inst $insts {
    if {[dict exists $placed $inst]} {
      continue
    }
    if {[dict exists $::first_stage_of $inst] && [dict exists $members [dict get $::first_stage_of $inst]]} {
      continue
    }
    while {1} {
      lappend order $inst
      dict set placed $inst 1
      if {![dict exists $::second_stage $inst]} {
        break
      }
      set inst [dict get $::second_stage $inst]
      if {![dict exists $members $inst] || [dict exists $placed $inst]} {
        break
      }
    }
  }
  return $order
}

# core_clk: the other flops in eight slices of equal count, west to east
set core [lmap inst $core {expr {[dict exists $taken $inst] ? [continue] : $inst}}]
set core [lmap item [lsort -integer -index 0 [lmap inst $core {list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
set chains {}
set per_chain [expr {int(ceil([llength $core] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
  set slice [lrange $core [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  dict set chains $chain [concat [list [dict get $heads $chain]] [pair_up [snake $slice $column]] [list [dict get $tails $chain]]]
}

# Lanes: falling-edge flops first, so the head is a falling-edge flop and the
# tail a rising-edge one
foreach lane {0 1 2 3} {
  set chain [expr {8 + $lane}]
  set falling {}
  set rising {}
  foreach inst [dict get $domains rx_fclk$lane] {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set head [nearest [expr {[llength $falling] ? $falling : $rising}] [port_place "scan_in\[$chain\]"]]
  set eligible [lmap inst [expr {[llength $rising] ? $rising : $falling}] {expr {[first_stage $inst] || $inst eq $head ? [continue] : $inst}}]
  set tail [nearest $eligible [port_place "scan_out\[$chain\]"]]
  set falling [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $falling $head] $tail]
  set rising [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $rising $head] $tail]
  dict set chains $chain [concat [list $head] [pair_up [snake $falling $column]] [pair_up [snake $rising $column]] [list $tail]]
}

set registers [dict get $domains reg_clk]
set eligible [lmap inst $registers {expr {[first_stage $inst] ? [continue] : $inst}}]
set tail [nearest $eligible [port_place "scan_out\[12\]"]]
set head [nearest [lsearch -all -inline -not -exact $eligible $tail] [port_place "scan_in\[12\]"]]
set registers [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $registers $head] $tail]
dict set chains 12 [concat [list $head] [pair_up [snake $registers $column]] [list $tail]]

set counted 0
dict for {chain insts} $chains {
  incr counted [llength $insts]
}
set total [llength [concat {*}[dict values $domains]]]
if {$counted != $total || [dict size $domains] != 6} {
  error "scan: $counted flops in chains of $total in [dict size $domains] clock domains"
}

# No chain may end on a synchronizer's first stage
dict for {chain insts} $chains {
  if {[first_stage [lindex $insts end]]} {
    error "scan: chain $chain ends on [plain_name [lindex $insts end]]"
  }
}

# odb refuses to move a pin on or off a net that is kept from repair, such as
# the net behind a synchronizer's first stage. The mark is lifted for the move
# and set again.
proc reconnect {iterm net} {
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
  set bterm [find_port $name]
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
    reconnect [$inst findITerm SI] $previous
    set previous [pin_net [$inst findITerm QN] "scan_q_[incr ::scan_nets]"]
  }

  # The scan output was tied off until now. Its port buffer, or the port
  # itself, moves from the tie net to the last flop.
  set last_net [[[lindex $insts end] findITerm QN] getNet]
  set bterm [find_port "scan_out\[$chain\]"]
  set tie_net ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set input [[$iterm getInst] findITerm A]
      set tie_net [$input getNet]
      reconnect $input $last_net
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

# Stitched order, one line per flop. The clock stage reorders the chains from
# this file and writes the final order to scan_chains.txt, which the shift
# simulation reads.
set handle [open $results/scan_chains_stitched.txt w]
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
