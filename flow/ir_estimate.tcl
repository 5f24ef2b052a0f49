# Static drop of the floorplan grid under the macros alone
#
# Each macro draws the power that the specification's limits give it, at
# 0.7 V, and the cells draw nothing. The block is fed at discrete points of a
# chip-level bump grid of pitch PDN_BUMP_PITCH in x and y: VDD at the odd
# half-pitches, VSS at the whole pitches, each point on the nearest M9 strap
# of its net. The solver feeds a net over all of its pins, so the block pins
# become plain wires and the feed points become the pins.

source flow/lib.tcl

read_db $results/2_2_pdn.odb
read_timing

# Sheet and cut resistances of the kit's extraction settings, in ohms a square
# or a cut. The kit gives M8 and M9 none: they take M7's.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer value} $ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $value
}

set macro_power [dict create fakeram7_256x32 1.2e-3 fakeram_256x64 2.0e-3 fakeram7_64x256 3.0e-3]
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set power 0.0
  if {[dict exists $macro_power $master]} {
    set power [dict get $macro_power $master]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power -corner slow
  set total [expr {$total + $power}]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pitch $::env(PDN_BUMP_PITCH)
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set handle [open $reports/2_2_ir_estimate.txt w]
puts $handle [format "macro power %.1f mW at 0.7 V, each rail fed every %s um" [expr {$total * 1e3}] $pitch]
foreach {net offset voltage} {VDD 0.5 0.7 VSS 1.0 0.0} {
  set supply [$block findNet $net]
  set straps {}
  set rows {}
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M9 { lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]] }
        M8 { lappend rows [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] }
      }
    }
  }
  set wire [odb::dbSWire_create $supply ROUTED]
  foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$supply getBTerms] 0]]
  set points {}
  for {set y [expr {$offset * $pitch}]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
    # The solver holds only nodes, which lie where M9 meets M8
    set node [lindex [lsort -real -index 0 [lmap row $rows {list [expr {abs($row - $y)}] $row}]] 0 1]
    for {set x [expr {$offset * $pitch}]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
      set nearest [lindex [lsort -real -index 0 [lmap strap $straps {
        list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $x)}] {*}$strap
      }]] 0]
      lassign $nearest -> left right
      set half [expr {($right - $left) / 2}]
      set box [lmap value [list $left [expr {$node - $half}] $right [expr {$node + $half}]] {ord::microns_to_dbu $value}]
      odb::dbBox_create $pin [$tech findLayer M9] {*}$box
      lappend points [format "(%.1f, %.1f)" [expr {$left + $half}] $node]
    }
  }
  if {![llength $points]} {
    error "$net has no feed point inside the die at a pitch of $pitch um"
  }
  $pin setPlacementStatus FIRM
  set_pdnsim_net_voltage -net $net -voltage $voltage -corner slow
  analyze_power_grid -net $net -corner slow -voltage_file $reports/2_2_ir_$net.csv
  set worst 0.0
  set handle_csv [open $reports/2_2_ir_$net.csv]
  gets $handle_csv
  while {[gets $handle_csv line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $voltage))}]
  }
  close $handle_csv
  puts $handle [format "%s: %d feed points %s, worst drop %.1f mV (%.2f%%)" $net [llength $points] \
    [join $points " "] [expr {$worst * 1e3}] [expr {100 * $worst / 0.7}]]
}
close $handle
