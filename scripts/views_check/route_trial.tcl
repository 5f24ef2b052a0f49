# Routing trial of the LEF view: two blocks side by side, every pin to the
# top and the supplies to a grid of the top

set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
set top $::env(TOP)
set platform $::env(PLATFORM_DIR)
set start [clock seconds]
set failures {}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Signal pins by edge
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set mpin [lindex [$mterm getMPins] 0]
  set box [$mpin getBBox]
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == $width} {
    set side east
  } elseif {[$box yMin] == 0} {
    set side south
  } else {
    set side north
  }
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  lappend pins [list [string map {\\ ""} [$mterm getName]] [string tolower [$mterm getIoType]] $side $layer \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Test top with blocks a (west) and b (east) and a port for every pin of
# each. The LEF's bus bits link as buses, so a bus is joined by concatenation.
proc port_name {copy pin} {
  return ${copy}_[string map {[ _ ] ""} $pin]
}
set buses {}
foreach pin $pins {
  set name [lindex $pin 0]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict set buses $bus $bit 1
  } else {
    dict set buses $name {}
  }
}
set ports {}
set declarations {}
foreach copy {a b} {
  foreach pin $pins {
    set port [port_name $copy [lindex $pin 0]]
    lappend ports $port
    lappend declarations "  [lindex $pin 1] $port;"
  }
}
set handle [open $work/route_top.v w]
puts $handle "module route_top ([join $ports {, }]);"
puts $handle [join $declarations \n]
foreach copy {a b} {
  set connections {}
  dict for {bus bits} $buses {
    if {[dict size $bits]} {
      set wires {}
      foreach bit [lsort -integer -decreasing [dict keys $bits]] {
        lappend wires ${copy}_${bus}_$bit
      }
      lappend connections ".$bus\({[join $wires {, }]})"
    } else {
      lappend connections ".$bus\(${copy}_$bus)"
    }
  }
  puts $handle "  $top u_$copy ([join $connections {, }]);"
}
puts $handle "endmodule"
close $handle
read_verilog $work/route_top.v
link_design route_top

# Floorplan. Both origins are whole multiples of 0.048 um in x and y, the
# placement grid of the integration notes, which puts every pin on its M4 or
# M5 track. A pin even 1 nm off its track has no access point (DRT-0073). The
# block is 10,633.5 steps wide, so block b starts at the next whole step.
set grid [expr {round(0.048 * $micron)}]
set margin [expr {$grid * int(ceil(20.0 * $micron / $grid))}]
set a_x $margin
set b_x [expr {$grid * int(ceil(($a_x + $width + 20.0 * $micron) / $grid))}]
set die_x [expr {($b_x + $width + $margin) / double($micron)}]
set die_y [expr {($height + 2 * $margin) / double($micron)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
foreach copy {a b} x [list $a_x $b_x] {
  set inst [$block findInst u_$copy]
  $inst setOrient R0
  $inst setLocation $x $margin
  $inst setPlacementStatus FIRM
}

# Top pins on the block pin's side, straight across from it. The edges that
# face each other lead round the other block to the far edge, 48 um higher.
foreach copy {a b} x [list $a_x $b_x] {
  foreach pin $pins {
    lassign $pin name direction side layer pin_x pin_y
    set across_x [expr {($x + $pin_x) / double($micron)}]
    set across_y [expr {($margin + $pin_y) / double($micron)}]
    set far_y [expr {$across_y + 48.0}]
    switch $side {
      west  { set location [list 0 [expr {$copy eq "a" ? $across_y : $far_y}]] }
      east  { set location [list $die_x [expr {$copy eq "b" ? $across_y : $far_y}]] }
      south { set location [list $across_x 0] }
      north { set location [list $across_x $die_y] }
    }
    set size [expr {$side in {west east} ? {0.384 0.024} : {0.024 0.384}}]
    place_pin -pin_name [port_name $copy $name] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}
puts [format "route: blocks at (%.3f, %.3f) and (%.3f, %.3f) um, R0, die %.3f x %.3f um" \
  [expr {$a_x / double($micron)}] [expr {$margin / double($micron)}] [expr {$b_x / double($micron)}] \
  [expr {$margin / double($micron)}] $die_x $die_y]

# Supply grid of the top on M8 and M9, with the blocks' own strap width and
# pitch and level with their straps (VSS centred 3.16 um and VDD 5.96 um
# from a block's origin, then every 5.6 um)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
set offset [expr {fmod($margin / double($micron) + 3.16, 5.6)}]
define_pdn_grid -name top -pins {M8 M9}
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 0.8 -pitch 5.6 -offset $offset -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 0.8 -pitch 5.6 -offset $offset -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
pdngen

# pdngen keeps its stripes 2 um clear of a block and cannot join a pin on
# its own layer. Each M8 stripe of the top that is level with a block's M8
# strap of its net is drawn on to the block's edge, 0.04 um into it, where
# the abstract has the strap's end. The copies stand 530.448 um apart, not a
# whole number of pitches, so the top's M9 stripes cannot meet the M9 straps
# of both, and they are left unjoined.
set m8 [[ord::get_db_tech] findLayer M8]
set reach [expr {round(0.04 * $micron)}]
set straps 0
set joins 0
foreach copy {a b} {
  set inst [$block findInst u_$copy]
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set stripes {}
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m8} {
        lappend stripes $shape
      }
    }
    foreach shape [[lindex [[$master findMTerm $net] getMPins] 0] getGeometry] {
      if {[$shape getTechLayer] ne $m8 || [$shape xMax] - [$shape xMin] != $width} {
        continue
      }
      incr straps
      set y_min [expr {[$box yMin] + [$shape yMin]}]
      set y_max [expr {[$box yMin] + [$shape yMax]}]
      set west ""
      set east ""
      foreach stripe $stripes {
        if {[$stripe yMin] != $y_min || [$stripe yMax] != $y_max} {
          continue
        }
        if {[$stripe xMax] <= [$box xMin] && ($west eq "" || [$stripe xMax] > $west)} {
          set west [$stripe xMax]
        }
        if {[$stripe xMin] >= [$box xMax] && ($east eq "" || [$stripe xMin] < $east)} {
          set east [$stripe xMin]
        }
      }
      if {$west ne ""} {
        odb::dbSBox_create $swire $m8 $west $y_min [expr {[$box xMin] + $reach}] $y_max STRIPE
        incr joins
      }
      if {$east ne ""} {
        odb::dbSBox_create $swire $m8 [expr {[$box xMax] - $reach}] $y_min $east $y_max STRIPE
        incr joins
      }
    }
  }
}

# Routing on the block's signal layers
set_routing_layers -signal M2-M7
utl::teeStringBegin
set status [catch {
  global_route
  detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 16 -verbose 1
} message]
set said [utl::teeStringEnd]
foreach line [split $said \n] {
  if {[regexp {\[ERROR } $line]} {
    lappend failures $line
  }
}
if {$status && ![llength $failures]} {
  lappend failures $message
}

# Figures
set nets 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    incr nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
}
set length 0
regexp {.*Total wire length = (\d+) um} $said -> length
set violations 0
regexp {.*Number of violations = (\d+)} $said -> violations
if {!$status && $routed < $nets} {
  lappend failures "[expr {$nets - $routed}] of $nets nets not routed"
}
if {$violations} {
  lappend failures "$violations violations after detailed routing, $work/route_drc.rpt"
}

# Every supply pin of both blocks on the top's grid
set connected 0
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net -error_file $work/route_$net.rpt} message]
  set said [utl::teeStringEnd]
  set open 0
  foreach line [split $said \n] {
    if {[regexp {Unconnected instance (\S+)} $line -> pin]} {
      lappend failures "supply: $pin is not joined to the top's grid"
      incr open
    }
  }
  if {$status && !$open} {
    lappend failures "supply: check_power_grid -net $net: $message"
  } elseif {!$status} {
    incr connected [llength [[$block findNet $net] getITerms]]
  }
}

set summary [format "route: %d of %d nets routed, %d um, %d violations, %d s at %d threads" $routed $nets \
  $length $violations [expr {[clock seconds] - $start}] [ord::thread_count]]
append summary [format "\nroute: %d of 4 supply pins on the top's grid, %d joins to %d M8 straps" $connected $joins \
  $straps]
puts $summary
set handle [open $work/route.txt w]
puts $handle $summary
close $handle

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
