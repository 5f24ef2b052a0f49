# Port timing figures, the same in the block session and the model session

# Every figure is taken from the clock at the block's clock pin and the data
# at the block's data pin, so that the drivers, the loads and the external
# delays drop out. An input figure is the setup or hold requirement at the
# pin with the clock uncertainty, which is the model's arc plus the
# uncertainty. An output figure is the arrival at the pin after the
# launching edge.

# Arrival of a clock edge at its port, less the edge time: the driver's delay
proc port_offset {clock edge delay} {
  global port_offsets
  set key $clock,$edge,$delay
  if {![info exists port_offsets($key)]} {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set vertex [lindex [$source vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $delay]
    if {$path eq "NULL" || $path eq ""} {
      sta::redirect_string_begin
      report_arrival [get_full_name $source]
      sta::redirect_string_end
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $delay]
    }
    set period [get_property [get_clocks $clock] period]
    set shift [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
    set port_offsets($key) [expr {[sta::time_sta_ui [$path arrival]] - $shift}]
  }
  return $port_offsets($key)
}

proc ui {time} {
  sta::time_sta_ui $time
}

# Time of the edge that a check captures at. The clock edge gives its place
# in the period, and the required time the cycle, since the uncertainty and
# the setup or hold time are far less than half a period.
proc capture_time {end period} {
  set edge [ui [[$end target_clk_edge] time]]
  set required [ui [$end data_required_time]]
  set margin [ui [$end margin]]
  if {[$end min_max] eq "max"} {
    set margin [expr {-$margin}]
  }
  set cycles [expr {round(($required - $margin - [ui [$end target_clk_delay]] - $edge) / $period)}]
  expr {$edge + $cycles * $period}
}

proc clock_edge {edge} {
  expr {[string match {*v*} [$edge transition]] || [string match {*fall*} [$edge transition]] ? "fall" : "rise"}
}

proc keep_figure {key value} {
  global figures
  if {![info exists figures($key)] || $value > $figures($key)} {
    set figures($key) $value
  }
}

# A crossing under set_max_delay gets the one-cycle figure of its capture
# clock, as the model's arc does. Other crossings are left out, since their
# edges are the timer's choice.
proc input_figures {port} {
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay min_max \
        -group_path_count 1000 -endpoint_path_count 32] {
      set clock [$end target_clk]
      if {$clock eq "NULL" || $clock eq ""} {
        continue
      }
      set name [get_name $clock]
      if {![$end is_path_delay] && [get_name [get_property $end startpoint_clock]] ne $name} {
        continue
      }
      set edge [clock_edge [$end target_clk_edge]]
      set slack [ui [$end slack]]
      set pin_arrival [get_property [lindex [get_property $end points] 0] arrival]
      set delay [$end min_max]
      if {[$end is_path_delay]} {
        set reference [get_property $clock period]
      } else {
        set reference [expr {[capture_time $end [get_property $clock period]] + [port_offset $name $edge $delay]}]
      }
      if {$delay eq "max"} {
        keep_figure setup|$port|$name|$edge|$rf [expr {$reference - $slack - $pin_arrival}]
      } else {
        keep_figure hold|$port|$name|$edge|$rf [expr {$pin_arrival - $reference - $slack}]
      }
    }
  }
}

proc output_figures {} {
  global figures
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    foreach edge {rise fall} {
      set launch [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
      foreach rf {rise fall} {
        foreach delay {max min} {
          foreach end [find_timing_paths -${edge}_from $clock -${rf}_to [all_outputs] -path_delay $delay \
              -group_path_count 100000 -endpoint_path_count 1] {
            set port [get_full_name [get_property $end endpoint]]
            set arrival [get_property [lindex [get_property $end points] end] arrival]
            set figure [expr {$arrival - $launch - [port_offset $name $edge $delay]}]
            if {$delay eq "max"} {
              keep_figure late|$port|$name|$edge|$rf $figure
            } elseif {![info exists figures(early|$port|$name|$edge|$rf)] ||
                $figure < $figures(early|$port|$name|$edge|$rf)} {
              set figures(early|$port|$name|$edge|$rf) $figure
            }
          }
        }
      }
    }
  }
}

proc write_figures {file} {
  global figures
  array unset figures
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      input_figures $name
    }
  }
  output_figures
  set handle [open $file w]
  foreach key [lsort [array names figures]] {
    puts $handle "[join [split $key |] " "] [format %.3f $figures($key)]"
  }
  close $handle
}


# Clock-to-output figures alone, at another load than the SDC's
proc write_output_figures {file} {
  global figures
  array unset figures
  output_figures
  set handle [open $file w]
  foreach key [lsort [array names figures]] {
    puts $handle "[join [split $key |] " "] [format %.3f $figures($key)]"
  }
  close $handle
}
