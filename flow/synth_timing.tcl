# Timing of the synthesized netlist at the slow corner, wires left out, by unit

source flow/lib.tcl

read_physical
read_timing
read_verilog $results/1_synth.v
link_design $top
read_sdc $::env(SDC)

# Worst setup slack of the endpoints of each unit
set worst {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200000 -endpoint_path_count 1 -corner slow] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $endpoint ./] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack 0 0]
  }
  if {$slack < 0} {
    lassign [dict get $worst $unit] first count total
    dict set worst $unit [list $first [expr {$count + 1}] [expr {$total + $slack}]]
  }
}

set handle [open $reports/1_synth_timing.txt w]
puts $handle [format "%-16s %10s %10s %14s" unit WNS(ps) failing TNS(ps)]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] first count total
  puts $handle [format "%-16s %10.1f %10d %14.1f" $unit $first $count $total]
}
close $handle

report_checks -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 1 > $reports/1_synth_setup.txt
