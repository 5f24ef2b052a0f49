# Port timing figures, the same in the block session and the model session

# Paths compared in each mode: port, clock, and whether it is an input
set compared {
  func  {m_axis_tready core_clk input  m_axis_tvalid core_clk output  reg_req reg_clk input  reg_ack reg_clk output}
  shift {scan_in[0] core_clk input  scan_out[0] core_clk output  scan_in[12] reg_clk input  scan_out[12] reg_clk output}
}

# The worst path from an input port to a rising edge of the clock. Its figure
# is the delay from the pin to the register, less the clock's arrival there,
# with setup (or less hold) and uncertainty, so that the input delay drops
# out. Output figures are the arrival at the pin after the launching edge.
proc port_figure {port clock direction delay} {
  set period [get_property [get_clocks $clock] period]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  }
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set last [lindex $points end]
  if {$direction eq "output"} {
    return [get_property $last arrival]
  }
  # The points carry no required time; the end's slack gives it
  set pin_arrival [get_property [lindex $points 0] arrival]
  if {[get_full_name [get_property [lindex $points 0] pin]] ne $port} {
    return ""
  }
  set slack [get_property $end slack]
  if {$delay eq "max"} {
    return [expr {$period - $slack - $pin_arrival}]
  }
  return [expr {$slack - $pin_arrival}]
}

proc write_figures {mode file} {
  global compared
  set handle [open $file w]
  foreach {port clock direction} [dict get $compared $mode] {
    foreach delay {max min} {
      set figure [port_figure $port $clock $direction $delay]
      if {$figure eq ""} {
        set figure none
      } else {
        set figure [format %.2f $figure]
      }
      puts $handle "$port $clock $direction $delay $figure"
    }
  }
  close $handle
}
