# Synchronizer MTBF of the block at the slow corner, from the routed timing
#
# rate = f_c * lambda * w * exp(-(t - k) / tau) for every first stage, with
# tau = 15 ps and w = 20 ps. The resolution time t - k of a first stage is the
# setup slack of its path to the second stage, which also takes off the clock
# uncertainty and the derates, so it is a little pessimistic. The specification
# requires an MTBF over 1,000 years. Exits 1 on a miss or an unknown first stage.

source flow/lib.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "$reports/mtbf.txt"}]

read_db $odb
foreach file [liberty_files SS] {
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

set tau 15e-12
set window 20e-12
set year [expr {365.25 * 86400}]

# Input change rates of each synchronizer (per second, all its bits together),
# as in the specification's table of synchronizers
set rates {
  {u_input_sched.g_write_sync[*].u_sync.stage[0]}   122.88e6 4
  {u_lane_control.g_lane[*].u_toggle_sync.stage[0]} 122.88e6 1
  {u_lane_control.g_lane[*].u_lock_sync.stage[0]}   13.7e6   1
  {u_lane_control.g_lane[*].u_ack_sync.stage[0]}    50e6     1
  {u_reg_bridge.u_req_sync.stage[0]}                50e6     1
  {u_core_reset.stage[0]}                           50e6     1
  {u_lane?.g_read_sync[*].u_sync.stage[0]}          122.88e6 4
  {u_lane?.u_reset_request.stage[0]}                50e6     1
  {u_lane?.u_start_reset.stage[0]}                  50e6     1
  {u_reg_bridge.u_ack_sync.stage[0]}                50e6     1
  {u_reg_bridge.u_irq_sync.stage[0]}                50e6     1
  {u_reg_bridge.u_reg_reset.stage[0]}               50e6     1
  {u_reg_bridge.u_core_reset_seen.stage[0]}         50e6     1
}

set handle [open $output w]
proc line {text} {
  puts $::handle $text
  puts $text
}

line "Synchronizer MTBF at the slow corner, [file tail $odb]"
line ""
line [format "%-52s %9s %10s %10s %12s %12s" "first stage" clock "f_c (MHz)" "t - k (ps)" "lambda" "rate (1/s)"]

set total 0.0
set count 0
set seen {}
foreach {pattern rate bits} $rates {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    error "mtbf: no first stage matches $pattern"
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    dict set seen $name 1
    # Scan inputs do not count. The first stage also drives the next scan
    # flop's SI, which scan_en holds off in function but which the timer
    # still times (through the chain's hold buffers).
    set paths {}
    foreach path [find_timing_paths -from $cell -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
      if {[get_property [get_property $path endpoint] lib_pin_name] ne "SI"} {
        set paths [list $path]
        break
      }
    }
    if {[llength $paths] != 1} {
      error "mtbf: no timed path from $name to its second stage"
    }
    set slack [expr {[get_property $paths slack] * 1e-12}]
    set clock [get_name [get_property $paths endpoint_clock]]
    set frequency [expr {1e12 / [get_property [get_clocks $clock] period]}]
    set lambda [expr {$rate / $bits}]
    set failures [expr {$frequency * $lambda * $window * exp(-$slack / $tau)}]
    set total [expr {$total + $failures}]
    incr count
    line [format "%-52s %9s %10.2f %10.1f %12.6g %12.3g" $name $clock [expr {$frequency / 1e6}] [expr {$slack * 1e12}] $lambda $failures]
  }
}

# Every first stage of the netlist must be in the table
foreach cell [get_cells -quiet {*.stage[0]}] {
  if {![dict exists $seen [get_full_name $cell]]} {
    error "mtbf: first stage [get_full_name $cell] has no input rate"
  }
}

set mtbf [expr {1.0 / $total / $year}]
line ""
line [format "%d synchronized bits, total failure rate %.3g per second, MTBF %.3g years" $count $total $mtbf]
set verdict [expr {$mtbf > 1000 ? "PASS" : "FAIL"}]
line "$verdict: the specification requires more than 1,000 years"
close $handle
exit [expr {$verdict eq "PASS" ? 0 : 1}]
