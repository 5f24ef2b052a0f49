# Threshold-voltage mix and utilization of the final layout
#
# The requirements allow SLVT on at most 32% of the cells. Cells here are the
# standard cells that carry logic, clock or buffering; fill, decap and tap
# cells are counted apart. Utilization is the cell and macro area over the core
# area, with and without fill. Exits 1 on a miss or an unknown cell.

source flow/lib.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "$reports/cell_mix.txt"}]

read_db $odb
set block [ord::get_db_block]

set counts {R 0 L 0 SL 0}
set physical 0
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr physical
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    error "cell mix: unknown cell $name ([$inst getName])"
  }
  dict incr counts $flavour
  set cell_area [expr {$cell_area + $area}]
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set share [expr {100.0 * [dict get $counts SL] / $total}]

set handle [open $output w]
puts $handle "Cell mix of [file tail $odb]"
puts $handle ""
foreach flavour {R L SL} {
  puts $handle [format "%-4s %8d cells  %5.1f%%" ${flavour}VT [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts $handle [format "%-4s %8d cells (fill, decap and taps not counted: %d)" all $total $physical]
puts $handle ""
puts $handle [format "core %.1f um2, cells %.1f um2, macros %.1f um2 (%d)" $core_area $cell_area $macro_area $macros]
puts $handle [format "utilization %.1f%% without fill, %.1f%% with it" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * ($cell_area + $macro_area + $fill_area) / $core_area}]]
puts $handle ""
set verdict [expr {$share <= 32.0 ? "PASS" : "FAIL"}]
puts $handle [format "%s: SLVT %.1f%% of the cells against at most 32%%" $verdict $share]
close $handle
puts [exec cat $output]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
