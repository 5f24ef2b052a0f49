# Floorplan and scan targets on the placed, stitched design (openroad -exit)
#
# Settings come from the flow's environment (make exports flow/config.mk).
# CHECK_DB names another database to judge, such as a deliberately broken one.

set database $::env(RESULTS_DIR)/3_3_scan.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set failures {}
set notes {}

proc fail {text} {
  lappend ::failures $text
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Strip and utilization
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
if {$width / $height < 5.0} {
  fail [format "core is %.1f x %.1f um, under 5:1" $width $height]
}
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / ($width * $height)}]
set target $::env(CORE_UTILIZATION)
if {$utilization < $target || $utilization > $target + 12} {
  fail [format "utilization %.1f%% is outside %s%% to %s%%" $utilization $target [expr {$target + 12}]]
}
lappend notes [format "core %.1f x %.1f um (%.2f:1), utilization %.1f%%" $width $height [expr {$width / $height}] $utilization]

# Macro row: one row along the north edge, west to east history, eight user
# buffers, the stream window, sine table, eight user buffers, pilots
set row {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend row [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] \
    [[$inst getMaster] getName] [$inst getName] [$inst getOrient]]
}
set row [lsort -real -index 0 $row]
set kinds [lmap macro $row {
  lassign $macro - - - - master name
  switch -glob -- "$master $name" {
    "fakeram7_64x256 u_pfb.*" { string cat history }
    "fakeram7_256x32 u_ubuf.*" { string cat buffer }
    "fakeram7_256x32 u_nco.*" { string cat sine }
    "fakeram_256x64 u_tracker.*" { string cat pilot }
    default { string cat unknown }
  }
}]
set expected [concat history [lrepeat 8 buffer] sine [lrepeat 8 buffer] [lrepeat 4 pilot]]
if {$kinds ne $expected} {
  fail "macro row order is {$kinds}"
}
foreach macro $row {
  lassign $macro left right bottom top master name orient
  if {$top > $core_top + 0.001 || $core_top - $top > 0.27} {
    fail "macro $name is not flush with the north edge of the core"
  }
  if {$orient ni {R0 MY}} {
    fail "macro $name is $orient"
  }
}

# Pins face channels: an R0 macro has its pins on its west side, MY on its
# east side. A pin side must see a gap of a channel at least (or the window);
# a back side abuts its pair or the core edge.
set channel $::env(CHANNEL_WIDTH)
set count [llength $row]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $row $index] left right - - - name orient
  set west_gap [expr {$index == 0 ? $left - $core_left : $left - [lindex $row [expr {$index - 1}] 1]}]
  set east_gap [expr {$index == $count - 1 ? $core_right - $right : [lindex $row [expr {$index + 1}] 0] - $right}]
  set pin_gap [expr {$orient eq "R0" ? $west_gap : $east_gap}]
  set back_gap [expr {$orient eq "R0" ? $east_gap : $west_gap}]
  if {$pin_gap < $channel - 0.001} {
    fail [format "macro %s faces a gap of %.2f um with its pins" $name $pin_gap]
  }
  if {$back_gap > 0.06} {
    fail [format "macro %s has a gap of %.2f um behind it" $name $back_gap]
  }
}
set history [lindex $row 0]
if {[lindex $history 6] ne "MY"} {
  fail "the history macro's pins do not face east"
}
set window_left [lindex $row 8 1]
set window_right [lindex $row 9 0]
if {[lindex $row 9 6] ne "R0"} {
  fail "the sine table's pins do not face the window"
}
lappend notes [format "stream window %.1f to %.1f um" $window_left $window_right]

# Keep-outs: no cell within the halo of a macro
set halo $::env(MACRO_HALO)
set row_bottom [tcl::mathfunc::min {*}[lmap macro $row {lindex $macro 2}]]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  set top [um [$box yMax]]
  if {$top <= $row_bottom - $halo} {
    continue
  }
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  foreach macro $row {
    lassign $macro macro_left macro_right macro_bottom macro_top
    if {$right > $macro_left - $halo + 0.001 && $left < $macro_right + $halo - 0.001 &&
        $top > $macro_bottom - $halo + 0.001 && $bottom < $macro_top + $halo - 0.001} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies within the halo of a macro"
      }
    }
  }
}

# Pins: sides, lanes in order and together, the stream through the window
set die [$block getDieArea]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
set top_layer M7
set limits [open signoff/pebble_ulfe.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set sides {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set pins [$port getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    fail "port $name is on [[$box getTechLayer] getName], above $top_layer"
  }
  if {[um [$box xMin]] <= 0.0} {
    set side west
  } elseif {[um [$box xMax]] >= $die_right} {
    set side east
  } elseif {[um [$box yMin]] <= 0.0} {
    set side south
  } elseif {[um [$box yMax]] >= $die_top} {
    set side north
  } else {
    set side inside
  }
  dict set sides $name [list $side $x $y]
}
dict for {name place} $sides {
  lassign $place side x y
  switch -regexp -- $name {
    {^(core_clk|core_rst_n|reg_.*)$} { set wanted west }
    {^rx_} { set wanted south }
    {^m_axis_} { set wanted north }
    {^scan_} { set wanted east }
    default { set wanted unknown }
  }
  if {$side ne $wanted} {
    fail "port $name is on the $side side, not $wanted"
  }
  if {$wanted eq "north" && ($x < $window_left || $x > $window_right)} {
    fail [format "port %s at x %.1f is outside the stream window" $name $x]
  }
  if {$wanted eq "south" && ($x < $core_left + 0.08 * $width || $x > $core_left + 0.35 * $width)} {
    fail [format "port %s at x %.1f is outside 0.08 to 0.35 of the width" $name $x]
  }
}
set south [lsort -real -index 1 [lmap name [dict keys $sides] {
  if {![string match rx_* $name]} continue
  list $name [lindex [dict get $sides $name] 1]
}]]
set lanes [lmap pin $south {
  regexp {^rx_[a-z]+(\d)} [lindex $pin 0] -> lane
  set lane
}]
if {$lanes ne [concat [lrepeat 6 0] [lrepeat 6 1] [lrepeat 6 2] [lrepeat 6 3]]} {
  fail "lane pins from west to east belong to lanes {$lanes}"
}

# Scan: every flop a scan flop with its enable on scan_en, chains checked once
# stitched. Until then each scan input takes the flop's own output, perhaps
# through repair buffers.
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc port_net {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set plain 0
set loose 0
set unstitched 0
set flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
    incr plain
    continue
  }
  if {![string match SDF* $master]} {
    continue
  }
  incr flops
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [scan_source $enable] ne "" || [[port_net $enable] getName] ne "scan_en"} {
    incr loose
  }
  if {[scan_source [[$inst findITerm SI] getNet]] eq $inst} {
    incr unstitched
  }
}
if {$plain} {
  fail "$plain flops or latches have no scan twin"
}
if {$loose} {
  fail "$loose scan flops have their enable off scan_en"
}
# Ports by bus name, or by the escaped name of a split bus
proc find_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}
set scan_ports scan_en
for {set bit 0} {$bit < 13} {incr bit} {
  lappend scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach name $scan_ports {
  if {[find_port $name] eq "NULL"} {
    fail "scan port $name is missing"
  }
}
if {$unstitched == $flops} {
  lappend notes "$flops scan flops, chains not stitched yet"
} elseif {$unstitched} {
  fail "$unstitched of $flops scan flops are left out of the chains"
} else {
  lappend notes "$flops scan flops, stitched"
}

# Chains: each from scan_out back to its own scan_in, on one clock, the lane
# chains with their falling-edge flops first, none ending on a synchronizer's
# first stage, and each starting and ending beside its ports
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    set net [$next getNet]
  }
  return ""
}
set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk
  8 rx_fclk0 9 rx_fclk1 10 rx_fclk2 11 rx_fclk3 12 reg_clk}
proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {$unstitched == 0 && $flops} {
  set chained 0
  set clock_flops {}
  set chain_ends {}
  dict for {chain clock} $chain_clocks {
    set start "scan_in\[$chain\]"
    set net [[find_port "scan_out\[$chain\]"] getNet]
    set order {}
    while {1} {
      set source [scan_source $net]
      if {$source eq ""} {
        set bterms [[port_net $net] getBTerms]
        if {![llength $bterms] || [string map {\\ {}} [[lindex $bterms 0] getName]] ne $start} {
          fail "chain $chain does not start at its scan input"
        }
        break
      }
      if {![string match SDF* [[$source getMaster] getName]] || [llength $order] > 20000} {
        fail "chain $chain passes through [$source getName]"
        break
      }
      set order [linsert $order 0 $source]
      set net [[$source findITerm SI] getNet]
    }
    incr chained [llength $order]
    if {![llength $order]} {
      fail "chain $chain is empty"
      continue
    }
    set clocks [lmap inst $order {clock_port $inst}]
    foreach inst $order flop_clock $clocks {
      dict lappend clock_flops $flop_clock $inst
    }
    dict set chain_ends $chain [list [lindex $order 0] [lindex $order end]]
    set others [lsearch -all -inline -not -exact $clocks $clock]
    if {[llength $others]} {
      fail "chain $chain on $clock holds [llength $others] flops of [lsort -unique $others]"
    }
    if {[string match {*stage\\\[0\\\]*} [[lindex $order end] getName]]} {
      fail "chain $chain ends on the synchronizer stage [[lindex $order end] getName]"
    }
    if {$chain >= 8 && $chain < 12} {
      set edges [lmap inst $order {string match SDFL* [[$inst getMaster] getName]}]
      set first [lsearch -exact $edges 0]
      if {$first >= 0 && [lsearch -exact [lrange $edges $first end] 1] >= 0} {
        fail "chain $chain has a falling-edge flop after a rising-edge one"
      }
    }
  }

  # Chain ends: within 20 um of the flop nearest each scan port, among the
  # flops of the chain's clock and, at the start, of the first flop's edge
  dict for {chain ends} $chain_ends {
    set clock [dict get $chain_clocks $chain]
    set edge [string range [[[lindex $ends 0] getMaster] getName] 0 3]
    foreach inst $ends port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set box [[lindex [[find_port $port] getBPins] 0] getBBox]
      set px [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set py [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set nearest ""
      foreach flop [dict get $clock_flops $clock] {
        if {[string match scan_in* $port] && ![string match $edge* [[$flop getMaster] getName]]} {
          continue
        }
        lassign [flop_center $flop] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      lassign [flop_center $inst] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$nearest ne "" && $distance > $nearest + 20.0} {
        fail [format "chain %d meets %s %.1f um away, and the nearest %s flop lies %.1f um away" \
          $chain $port $distance $clock $nearest]
      }
    }
  }
  if {$chained != $flops} {
    fail "the chains hold $chained of $flops scan flops"
  } else {
    lappend notes "13 chains hold all $flops scan flops"
  }
}

puts [join $notes \n]
if {[llength $failures]} {
  puts [join $failures \n]
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: clean"
