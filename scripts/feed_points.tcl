# Supply feed points for the sign-off drop analysis, printed as the [power]
# sources of signoff/pebble_ulfe.toml
#
# The chip feeds each rail at discrete points of its bump grid, pitch
# PDN_BUMP_PITCH in x and y: VDD at the odd half-pitches, VSS at the whole
# pitches, each point moved onto the nearest M9 strap of its net.

source flow/lib.tcl

read_db $results/2_2_pdn.odb
set block [ord::get_db_block]
set pitch $::env(PDN_BUMP_PITCH)
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

foreach {net offset} {VDD 0.5 VSS 1.0} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
      }
    }
  }
  if {![llength $straps]} {
    error "feed points: $net has no M9 strap"
  }
  set points {}
  for {set y [expr {$offset * $pitch}]} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$offset * $pitch}]} {$x < $width} {set x [expr {$x + $pitch}]} {
      set nearest [lindex [lsort -real -index 0 [lmap strap $straps {list [expr {abs($strap - $x)}] $strap}]] 0 1]
      lappend points [format {["M9", %.3f, %.1f]} $nearest $y]
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
