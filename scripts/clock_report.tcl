# Insertion and skew of core_clk at one corner (CORNER = slow or fast), on the
# routed database. The lanes have their own report (lane_offsets.tcl).
#
# Limits from the requirements: insertion at most 350 ps and skew at most 80 ps
# over every register and macro clock pin. Exits 1 on a miss.

source flow/lib.tcl

set corner $::env(CORNER)
set kit [dict get {slow SS fast FF} $corner]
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

# core_clk over every register and macro clock pin
set period [get_property [get_clocks core_clk] period]
set pins [all_registers -clock core_clk -clock_pins]
set latest 0.0
set earliest 1e9
set latest_flop 0.0
foreach pin $pins {
  set late [clock_arrival $pin rise $period max]
  set early [clock_arrival $pin rise $period min]
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {$late > $latest_flop && ![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set latest_flop $late
    set latest_flop_pin [get_full_name $pin]
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin [get_full_name $pin]
  }
}
set skew [expr {$latest - $earliest}]
line [format "core_clk: %d clock pins" [llength $pins]]
line [format "  insertion %.1f ps at %s  %s" $latest $latest_pin [judge insertion $latest 350]]
line [format "  latest register %.1f ps at %s" $latest_flop $latest_flop_pin]
line [format "  earliest  %.1f ps at %s" $earliest $earliest_pin]
line [format "  skew      %.1f ps  %s" $skew [judge skew $skew 80]]
line ""

# reg_clk for the chip's clock balancing, without a limit
set period [get_property [get_clocks reg_clk] period]
set pins [all_registers -clock reg_clk -clock_pins]
set arrivals {}
foreach pin $pins {
  lappend arrivals [clock_arrival $pin rise $period max] [clock_arrival $pin rise $period min]
}
line [format "reg_clk: %d clock pins" [llength $pins]]
line [format "  insertion %.1f ps, earliest %.1f ps" [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]]
line ""

line [expr {$misses ? "FAIL: $misses misses" : "PASS"}]
close $handle
exit [expr {$misses ? 1 : 0}]
