# Per-lane data-to-clock offsets, lane insertion and capture-flop skew at one corner

source flow/lib.tcl

if {![info exists ::env(CORNER)] || ![dict exists {slow SS typical TT fast FF} $::env(CORNER)]} {
  puts "lane offsets: CORNER must be slow, typical or fast"
  exit 1
}
set corner $::env(CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$results/6_final_$corner.spef"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "$reports/lane_offsets_$corner.txt"}]
foreach file [list $odb $spef] {
  if {![file readable $file]} {
    puts "lane offsets: cannot read $file"
    exit 1
  }
}

# One corner per session, extracted parasitics only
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
read_spef $spef

set offset_limit 60.0
set insertion_limit 150.0
set skew_limit 20.0

file delete $output
set handle [open $output w]
proc line {text} {
  puts $::handle $text
  puts $text
}
set problems {}
proc problem {text} {
  lappend ::problems $text
  line "  MISS: $text"
}

# Clock arrival at a clock pin for the edge that clocks it, less the edge time
proc clock_arrival {pin edge period min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
  if {$path eq "NULL"} {
    # Arrivals are found on demand: ask for this pin's, then look again
    sta::redirect_string_begin
    report_arrival $pin
    sta::redirect_string_end
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
  }
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  set arrival [expr {[$path arrival] * 1e12}]
  if {$edge eq "fall"} {
    set arrival [expr {$arrival - $period / 2.0}]
  }
  return $arrival
}

# Delay inside the block from a port to a pin, without the input delay
proc port_delay {port pin min_max} {
  set path [find_timing_paths -from $port -to $pin -path_delay $min_max]
  if {[llength $path] != 1} {
    return ""
  }
  set points [get_property $path points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

line "Lane offsets at the $corner corner ($kit), [file tail $odb] with [file tail $spef]"
line ""
line "Offsets are the data delay from pin to capture flop less the clock delay from"
line "pin to the same flop, late data against the early clock and early data"
line "against the late clock, with the constraints' derates (limit +-$offset_limit ps)."
line "Insertion is the latest clock arrival over every clock pin of the lane (limit"
line "under $insertion_limit ps), skew the spread of the latest arrivals over its ten capture"
line "flops (limit under $skew_limit ps)."
line ""

set summary {}
foreach lane {0 1 2 3} {
  set clock [get_clocks -quiet rx_fclk$lane]
  if {![llength $clock]} {
    line "lane $lane"
    problem "lane $lane has no clock rx_fclk$lane"
    line ""
    continue
  }
  set period [get_property $clock period]

  # Lane tree over every register of the lane clock
  set tree_insertion 0.0
  set tree_earliest 1e9
  set tree_pins [all_registers -clock rx_fclk$lane -clock_pins]
  foreach pin $tree_pins {
    set edge [expr {[string match SDFL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
    set late [clock_arrival $pin $edge $period max]
    set early [clock_arrival $pin $edge $period min]
    if {$late ne "" && $late > $tree_insertion} {
      set tree_insertion $late
      set tree_pin [get_full_name $pin]
    }
    if {$early ne "" && $early < $tree_earliest} {
      set tree_earliest $early
    }
  }

  line "lane $lane (rx_fclk$lane)"
  line [format "  %-14s %-5s %9s %9s %9s %9s %9s" bit edge "clock min" "clock max" "data min" "data max" offset]
  set captures {}
  set worst_offset 0.0
  set worst_bit ""
  for {set bit 0} {$bit < 5} {incr bit} {
    set port_name [expr {$bit < 4 ? "rx_data$lane\[$bit\]" : "rx_strobe$lane"}]
    set port [get_ports -quiet $port_name]
    if {![llength $port]} {
      problem "lane $lane has no port $port_name"
      continue
    }
    foreach edge {rise fall} {
      set flop "u_lane$lane.capture_$edge\\\[$bit\\\]"
      set clock_pin [get_pins -quiet $flop/CLK]
      set data_pin [get_pins -quiet $flop/D]
      if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} {
        problem "lane $lane has no capture flop capture_$edge\[$bit\] for $port_name"
        continue
      }
      set clock_early [clock_arrival $clock_pin $edge $period min]
      set clock_late [clock_arrival $clock_pin $edge $period max]
      set data_early [port_delay $port $data_pin min]
      set data_late [port_delay $port $data_pin max]
      if {"" in [list $clock_early $clock_late $data_early $data_late]} {
        problem "no timed path from $port_name or rx_fclk$lane to capture_$edge\[$bit\]"
        continue
      }
      lappend captures $clock_late
      set late_offset [expr {$data_late - $clock_early}]
      set early_offset [expr {$data_early - $clock_late}]
      set offset [expr {abs($late_offset) >= abs($early_offset) ? $late_offset : $early_offset}]
      line [format "  %-14s %-5s %9.1f %9.1f %9.1f %9.1f %9.1f" $port_name $edge \
        $clock_early $clock_late $data_early $data_late $offset]
      if {$worst_bit eq "" || abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
        set worst_bit "$port_name $edge"
      }
    }
  }

  if {[llength $captures] != 10} {
    line ""
    continue
  }
  set capture_insertion [tcl::mathfunc::max {*}$captures]
  set skew [expr {$capture_insertion - [tcl::mathfunc::min {*}$captures]}]
  line [format "  capture flops %.1f to %.1f ps, skew %.1f ps" [tcl::mathfunc::min {*}$captures] $capture_insertion $skew]
  line [format "  lane insertion %.1f ps over %d clock pins, at %s, earliest %.1f ps" $tree_insertion [llength $tree_pins] $tree_pin $tree_earliest]
  line [format "  worst offset %+.1f ps at %s" $worst_offset $worst_bit]
  if {abs($worst_offset) > $offset_limit} {
    problem [format "offset of %+.1f ps at %s against a limit of +-%.0f ps" $worst_offset $worst_bit $offset_limit]
  }
  if {$tree_insertion >= $insertion_limit} {
    problem [format "lane %d insertion of %.1f ps against a limit of %.0f ps" $lane $tree_insertion $insertion_limit]
  }
  if {$skew >= $skew_limit} {
    problem [format "lane %d capture-flop skew of %.1f ps against a limit of %.0f ps" $lane $skew $skew_limit]
  }
  lappend summary [list $lane $tree_insertion $capture_insertion $skew $worst_offset $worst_bit]
  line ""
}

line [format "%-5s %10s %10s %9s %9s  %s" lane insertion capture skew offset "worst bit"]
foreach row $summary {
  lassign $row lane tree capture skew offset bit
  line [format "%-5d %10.1f %10.1f %9.1f %+9.1f  %s" $lane $tree $capture $skew $offset $bit]
}
line ""
if {[llength $summary] != 4 && ![llength $problems]} {
  lappend problems "only [llength $summary] lanes measured"
}
line [expr {[llength $problems] ? "FAIL: [llength $problems] misses" : "PASS"}]
close $handle
exit [expr {[llength $problems] ? 1 : 0}]
