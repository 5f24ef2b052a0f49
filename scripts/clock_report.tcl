# Insertion and skew of core_clk at one corner (CORNER = slow, typical or fast), on the
# routed database. The lanes have their own report (lane_offsets.tcl).
#
# Limits from the requirements: insertion at most 350 ps and skew at most 80 ps
# over every register and macro clock pin, both without the OCV derates.
# Exits 1 on a miss.

source flow/lib.tcl

set corner $::env(CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "$reports/clock_$corner.txt"}]

# One corner in this session, so that no latency mixes corners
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

set misses 0
set handle [open $output w]
proc line {text} {
  puts $::handle $text
  puts $text
}
proc judge {name value limit} {
  if {$value > $limit} {
    incr ::misses
    return "MISS ($name over $limit ps)"
  }
  return "ok"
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
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  set arrival [expr {[$path arrival] * 1e12}]
  if {$edge eq "fall"} {
    set arrival [expr {$arrival - $period / 2.0}]
  }
  return $arrival
}

line "Clock report at the $corner corner ($kit), [file tail $odb]"
line ""

# core_clk over every register and macro clock pin. The limits apply to the
# latencies without the derates. The derated latest (late) and earliest (early)
# arrivals are those of the hand-off models and the chip's clock balancing.
set period [get_property [get_clocks core_clk] period]
set pins [all_registers -clock core_clk -clock_pins]
set derated_late 0.0
set derated_early 1e9
foreach pin $pins {
  set derated_late [expr {max($derated_late, [clock_arrival $pin rise $period max])}]
  set derated_early [expr {min($derated_early, [clock_arrival $pin rise $period min])}]
}

# reg_clk for the chip's clock balancing, without a limit
set reg_period [get_property [get_clocks reg_clk] period]
set reg_pins [all_registers -clock reg_clk -clock_pins]
set reg_late {}
set reg_early {}
foreach pin $reg_pins {
  lappend reg_late [clock_arrival $pin rise $reg_period max]
  lappend reg_early [clock_arrival $pin rise $reg_period min]
}

unset_timing_derate
set latest 0.0
set earliest 1e9
set latest_flop 0.0
foreach pin $pins {
  set latency [clock_arrival $pin rise $period max]
  if {$latency > $latest} {
    set latest $latency
    set latest_pin [get_full_name $pin]
  }
  if {$latency > $latest_flop && ![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set latest_flop $latency
    set latest_flop_pin [get_full_name $pin]
  }
  if {$latency < $earliest} {
    set earliest $latency
    set earliest_pin [get_full_name $pin]
  }
}
set skew [expr {$latest - $earliest}]
line [format "core_clk: %d clock pins, latencies without derates" [llength $pins]]
line [format "  insertion %.1f ps at %s  %s" $latest $latest_pin [judge insertion $latest 350]]
line [format "  latest register %.1f ps at %s" $latest_flop $latest_flop_pin]
line [format "  earliest  %.1f ps at %s" $earliest $earliest_pin]
line [format "  skew      %.1f ps  %s" $skew [judge skew $skew 80]]
line [format "  derated latest %.1f ps, earliest %.1f ps, spread %.1f ps" \
  $derated_late $derated_early [expr {$derated_late - $derated_early}]]
line ""

line [format "reg_clk: %d clock pins" [llength $reg_pins]]
line [format "  derated latest %.1f ps, earliest %.1f ps" [tcl::mathfunc::max {*}$reg_late] [tcl::mathfunc::min {*}$reg_early]]
line ""

line [expr {$misses ? "FAIL: $misses misses" : "PASS"}]
close $handle
exit [expr {$misses ? 1 : 0}]
