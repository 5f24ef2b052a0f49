# Audit of the placed design in one mode: constraints, macros, supplies

source flow/lib.tcl

set mode $::env(MODE)
set failures {}

set database $results/3_place.odb
set constraints constraints/$mode.sdc
set report $reports/3_audit_$mode.txt
if {[info exists ::env(AUDIT_DB)]} {
  set database $::env(AUDIT_DB)
  set constraints $::env(AUDIT_SDC)
  set report $::env(AUDIT_REPORT)
}
read_db $database
read_timing
set_parasitics
estimate_parasitics -placement

# Every constraint matches: a pattern that finds nothing only warns
utl::teeStringBegin
read_sdc $constraints
set said [utl::teeStringEnd]
foreach line [split $said \n] {
  if {[regexp {\[(WARNING|ERROR) } $line]} {
    lappend failures "constraints: $line"
  }
}

# Every endpoint is constrained, every register clocked
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set said [string trim [utl::teeStringEnd]]
if {$said ne ""} {
  lappend failures "check_setup: [lindex [split $said \n] 0] ..."
}

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # Macros: placed and fixed, inside the core, in a legal orientation, apart
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend failures "macro $name is [$inst getOrient], not R0 or MY"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend failures "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] != 2 * 22} {
    lappend failures "[expr {[llength $boxes] / 2}] macros, not 22"
  }

  # Legal placement
  if {[catch {check_placement} message]} {
    lappend failures "check_placement: $message"
  }

  # Supplies: every supply pin on its net, and each net in one piece
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }
}

set handle [open $report w]
if {[llength $failures]} {
  puts $handle [join [lrange $failures 0 49] \n]
  close $handle
  puts [join [lrange $failures 0 49] \n]
  error "audit ($mode): [llength $failures] failures"
}
puts $handle "audit ($mode): clean"
close $handle
