# The LEF view placed as a macro in a small test floorplan

set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
set top $::env(TOP)
set platform $::env(PLATFORM_DIR)
set failures {}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
utl::teeStringBegin
set status [catch {read_lef $views/$top.lef} message]
set said [utl::teeStringEnd]
if {$status} {
  lappend failures "read_lef: $message"
}
foreach line [split $said \n] {
  if {[regexp {\[(WARNING|ERROR) } $line]} {
    lappend failures "read_lef: $line"
  }
}

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "FAIL no macro $top in the LEF"
  exit 1
}
if {![$master isBlock]} {
  lappend failures "$top is of class [$master getType], not BLOCK"
}
set width [$master getWidth]
set height [$master getHeight]

# Pins against the netlist's ports: each signal pin on M1 to M7 at the edge,
# the supplies on their own nets
set handle [open $work/ports.txt r]
set ports {}
foreach {direction name} [read $handle] {
  dict set ports $name [string toupper $direction]
}
close $handle
set supplies {}
foreach mterm [$master getMTerms] {
  set name [string map {\\[ [ \\] ]} [$mterm getName]]
  set type [$mterm getSigType]
  set layers {}
  set at_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
        incr at_edge
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$type in {POWER GROUND}} {
    dict set supplies $name $type
    if {![llength $layers]} {
      lappend failures "supply pin $name has no shape"
    }
    continue
  }
  if {![dict exists $ports $name]} {
    lappend failures "pin $name is no port of the netlist"
    continue
  }
  if {[$mterm getIoType] ne [dict get $ports $name]} {
    lappend failures "pin $name is [$mterm getIoType], the netlist's port [dict get $ports $name]"
  }
  if {![llength $layers] || [llength [lsearch -all -inline -regexp -not $layers {^M[1-7]$}]]} {
    lappend failures "pin $name is on layers {$layers}, not on M1 to M7 alone"
  }
  if {!$at_edge} {
    lappend failures "pin $name does not reach the block's edge"
  }
  dict unset ports $name
}
foreach name [dict keys $ports] {
  lappend failures "port $name of the netlist has no pin"
}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name] || [dict get $supplies $name] ne $type} {
    lappend failures "no $type pin $name"
  }
}

# Obstructions on M1 to M7, and on nothing else
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    lappend obstructed [$layer getName]
  }
}
set obstructed [lsort -unique $obstructed]
if {$obstructed ne [lsort {M1 M2 M3 M4 M5 M6 M7}]} {
  lappend failures "obstructions on {$obstructed}, not on M1 to M7"
}

# Test floorplan with 20 um around the block
read_verilog $work/views_top.v
link_design views_top
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die_x [expr {($width + 40 * $micron) / double($micron)}]
set die_y [expr {($height + 40 * $micron) / double($micron)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x $die_y] \
  -core_area [list 10 10 [expr {$die_x - 10}] [expr {$die_y - 10}]]
source $platform/openRoad/make_tracks.tcl
# place_macro snaps the origin to the routing grid, within a track of the
# request. It stops on a pin that no origin puts on its track (MPL-0005).
utl::teeStringBegin
set status [catch {place_macro -macro_name u_block -location {20 20} -orientation R0} message]
set said [utl::teeStringEnd]
if {$status} {
  set error [lsearch -inline -regexp [split $said \n] {\[ERROR }]
  lappend failures "place_macro: [expr {$error ne {} ? $error : $message}]"
} else {
  set inst [[ord::get_db_block] findInst u_block]
  set box [$inst getBBox]
  puts [format "lef: %s placed at (%.3f, %.3f), %.3f x %.3f um, %d pins, obstructions on %s" $top \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {$width / double($micron)}] [expr {$height / double($micron)}] [llength [$master getMTerms]] $obstructed]
  if {abs([$box xMin] - 20 * $micron) > 0.1 * $micron || abs([$box yMin] - 20 * $micron) > 0.1 * $micron ||
      [$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend failures "u_block is not placed at (20, 20)"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
