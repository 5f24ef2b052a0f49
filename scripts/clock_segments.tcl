# Core clock insertion by segment at one corner (CORNER = slow or fast), for
# the latest and the earliest clock pin, without derates, against the
# specification's budget at SS, and the routed length of the trunk nets

source flow/lib.tcl

set corner $::env(CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "$reports/clock_segments_$corner.txt"}]

read_db $odb
foreach file [liberty_files $kit] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_parasitics
  set_clock_wire_rc
  estimate_parasitics -placement
}
unset_timing_derate

file mkdir [file dirname $output]
set handle [open $output w]
proc line {text} {
  puts $::handle $text
  puts $text
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    sta::redirect_string_begin
    report_arrival $pin
    sta::redirect_string_end
    set value [get_property $pin arrival_max_rise]
  }
  if {![string is double -strict $value]} {
    error "clock segments: no arrival at [get_full_name $pin]"
  }
  return $value
}

proc slew {pin} {
  set value [get_property $pin slew_max_rise]
  return [expr {[string is double -strict $value] ? $value : 0.0}]
}

proc routed_length {net} {
  set dbnet [[ord::get_db_block] findNet $net]
  if {$dbnet eq "NULL" || [$dbnet getWire] eq "NULL"} {
    return 0.0
  }
  sta::redirect_string_begin
  report_wire_length -net $net -detailed_route
  set text [sta::redirect_string_end]
  if {![regexp {wire length: ([0-9.]+)um} $text -> length]} {
    error "clock segments: no wire length for $net"
  }
  return $length
}

# Pin positions, for the straight span of a net
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  set dbu [ord::microns_to_dbu 1.0]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Stages from the clock port down to a clock pin: each with the driving
# cell's input and output and the load pin
proc stages_to {pin} {
  set stages {}
  set load $pin
  while 1 {
    set net [get_nets -of_objects $load]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "direction==input&&is_clock"]
    if {$input eq ""} {
      set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    }
    set stages [linsert $stages 0 [list $input $driver $load $net]]
    set load $input
  }
  return $stages
}

proc segment_of {cell_name ref level} {
  if {[string match core_clk_trunk_* $cell_name]} { return trunk }
  if {[string match core_clk_tap_* $cell_name]} { return tap }
  if {[string match core_clk_leaf_* $cell_name]} { return leaf }
  return "gate $level"
}

set budget {trunk 190.0 tap 25.0 {gate 1} 30.0 {gate 2} 30.0 leaf 25.0 wire 20.0}

proc add {name key value} {
  upvar $name sums
  if {![dict exists $sums $key]} {
    dict set sums $key 0.0
  }
  dict set sums $key [expr {[dict get $sums $key] + $value}]
}

proc report_pin {label pin} {
  set stages [stages_to $pin]
  line [format "%s clock pin %s, %.1f ps" $label [get_full_name $pin] [arrival $pin]]
  line [format "  %-28s %-24s %7s %7s %7s %7s %8s %8s" cell master cell_ps wire_ps slew_ps load_fF span_um routed_um]
  set sums {}

  # The port's own net up to the first repeater
  set first [lindex $stages 0 0]
  set port_wire [arrival $first]
  lassign [pin_xy [get_full_name $first]] x1 y1
  set port [sta::sta_to_db_port [get_ports core_clk]]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set dbu [ord::microns_to_dbu 1.0]
  set span [expr {abs($x1 - [$port_box xMin] / double($dbu)) + abs($y1 - [$port_box yMin] / double($dbu))}]
  line [format "  %-28s %-24s %7.1f %7.1f %7.1f %7s %8.1f %8.1f" core_clk port 0.0 $port_wire [slew $first] - \
    $span [routed_length core_clk]]
  add sums trunk $port_wire
  set level 0
  set below_tap 0
  foreach stage $stages {
    lassign $stage input driver load net
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    set cell_delay [expr {[arrival $driver] - [arrival $input]}]
    set wire_delay [expr {[arrival $load] - [arrival $driver]}]
    if {$below_tap && ![string match core_clk_leaf_* $name]} {
      incr level
    }
    set segment [segment_of $name $ref $level]
    if {$segment eq "tap"} {
      set below_tap 1
    }
    sta::redirect_string_begin
    report_net -digits 2 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)} $text -> capacitance]} {
      error "clock segments: no capacitance of [get_full_name $net]"
    }
    lassign [pin_xy [get_full_name $driver]] x0 y0
    lassign [pin_xy [get_full_name $load]] x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set routed [routed_length [get_full_name $net]]
    line [format "  %-28s %-24s %7.1f %7.1f %7.1f %7.1f %8.1f %8.1f" $name $ref $cell_delay $wire_delay \
      [slew $load] $capacitance $span $routed]
    add sums $segment $cell_delay
    add sums [expr {$below_tap ? "wire" : $segment}] $wire_delay
  }
  line [format "  %-10s %8s %8s %8s" segment ps budget over]
  set total 0.0
  foreach segment {trunk tap {gate 1} {gate 2} leaf wire} {
    set value [expr {[dict exists $sums $segment] ? [dict get $sums $segment] : 0.0}]
    set total [expr {$total + $value}]
    line [format "  %-10s %8.1f %8.1f %+8.1f" $segment $value [dict get $::budget $segment] [expr {$value - [dict get $::budget $segment]}]]
  }
  line [format "  %-10s %8.1f %8.1f %+8.1f" total $total 320.0 [expr {$total - 320.0}]]
  line ""
}

set pins [all_registers -clock core_clk -clock_pins]
set latest 0.0
set earliest 1e9
foreach pin $pins {
  set value [arrival $pin]
  if {$value > $latest} {
    set latest $value
    set latest_pin $pin
  }
  if {$value < $earliest} {
    set earliest $value
    set earliest_pin $pin
  }
}
line "Core clock segments at the $corner corner ($kit), [file tail $odb], without derates"
line ""
report_pin latest $latest_pin
report_pin earliest $earliest_pin
foreach name [split [expr {[info exists ::env(PINS)] ? $::env(PINS) : ""}] " "] {
  if {$name ne ""} {
    report_pin named [get_pins $name]
  }
}
# Planned length of a net: the rectilinear spanning tree of its pins
proc spanning_tree {points} {
  set tree 0.0
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  while {[llength $outside]} {
    set best 1e12
    foreach point $outside {
      foreach other $inside {
        set distance [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
        if {$distance < $best} {
          set best $distance
          set nearest $point
        }
      }
    }
    set tree [expr {$tree + $best}]
    lappend inside $nearest
    set outside [lsearch -all -inline -not -exact $outside $nearest]
  }
  return $tree
}

# Trunk and tap nets: routed length against the planned length
line "Trunk and tap nets, routed length against the spanning tree of their pins"
line [format "  %-24s %9s %9s %7s" net plan_um routed_um ratio]
set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]
foreach net [lsort -dictionary [lmap net [$block getNets] {expr {[regexp {^core_clk_(trunk|tap)_[0-9_]+_net$} [$net getName]] ? [$net getName] : [continue]}}]] {
  set points {}
  foreach iterm [[$block findNet $net] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set span [spanning_tree $points]
  set routed [routed_length $net]
  line [format "  %-24s %9.1f %9.1f %7.2f" $net $span $routed [expr {$routed / $span}]]
}
close $handle
