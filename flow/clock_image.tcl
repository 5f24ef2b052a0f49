# Core clock tree of the routed block as lines from each clock driver to its
# loads, for the picture that flow/clock_image.py draws. Each line of the
# output: KIND x0 y0 x1 y1 in um.

source flow/lib.tcl

read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc kind_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match core_clk_trunk_* $name]} { return trunk }
  if {[string match core_clk_tap_* $name]} { return tap }
  if {[string match ICG* $master] || [string match core_clk_pad_* $name]} { return gate }
  return leaf
}

set output [open $::env(CLOCK_LINES) w]
set core [$block getCoreArea]
puts $output [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $output [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Walk from the core_clk port through every buffer and gate
set port [$block findBTerm core_clk]
if {$port eq "NULL"} {
  error "clock image: no core_clk port"
}
set pin_box [$port getBBox]
set pending [list [list [$port getNet] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}] port]]
set counts [dict create]
set sinks 0
while {[llength $pending]} {
  lassign [lindex $pending 0] net x0 y0 kind
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [center $inst] x1 y1
    set master [$inst getMaster]
    set output_net ""
    foreach candidate {Y GCLK} {
      set term [$inst findITerm $candidate]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set output_net [$term getNet]
      }
    }
    if {$output_net ne "" && ([string match BUF* [$master getName]] || [string match ICG* [$master getName]])} {
      set next [kind_of $inst]
      puts $output [format "%s %.3f %.3f %.3f %.3f" $next $x0 $y0 $x1 $y1]
      dict incr counts $next
      lappend pending [list $output_net $x1 $y1 $next]
    } else {
      puts $output [format "sink %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
      incr sinks
    }
  }
}
close $output
puts "clock image: $counts, $sinks sinks"
if {$sinks == 0} {
  error "clock image: the walk from core_clk reached no sink"
}
