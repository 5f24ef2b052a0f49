# Timing models of one mode at one corner, a late and an early library
#
# The block is timed in this session with its own derates and exceptions,
# once for every point of the model's tables, and each table entry is the
# block's figure at that point. Setup and hold arcs are the same in both
# libraries. Clock-to-output and the clock tree paths are the latest figures
# in the late library and the earliest in the early one.

source flow/lib.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set kit [dict get {slow SS typical TT fast FF} $corner]
set start [clock seconds]

proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Typical libraries, unpacked with the same clock gate fix as flow/setup.tcl
# applies at SS and FF
if {$kit eq "TT"} {
  file mkdir $lib_dir
  foreach file [liberty_files TT] {
    if {[file exists $file]} {
      continue
    }
    set packed $platform/lib/NLDM/[file tail $file].gz
    if {![file exists $packed]} {
      set packed $platform/lib/NLDM/[file tail $file]
    }
    set input [open $packed r]
    if {[file extension $packed] eq ".gz"} {
      zlib push gunzip $input
    }
    set text [read $input]
    close $input
    regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    # Both typical sessions may unpack at once, each into a file of its own
    set output [open $file.[pid].part w]
    puts -nonewline $output $text
    close $output
    file rename -force $file.[pid].part $file
  }
}

# One corner alone in the session, so that no other corner's delays leak
# into the model
read_db $results/6_final.odb
foreach file [liberty_files $kit] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_spef $results/6_final_$corner.spef

# OpenSTA reduces a port net's parasitics once, with the load it has then,
# and keeps that reduction when set_load changes the load later (an output
# swept from 4 to 64 fF came out 21 ps early). The output nets' parasitics
# are read again at each load step, which makes a new reduction.
set outputs_spef $results/6_final_${corner}_${mode}_outputs.spef
exec python3 flow/spef_outputs.py $results/6_final_$corner.spef $outputs_spef

# The mode's constraints as its SDC view holds them: clocks, case analysis,
# derates, exceptions and loads. Port delays, drivers and uncertainties are
# set below or left to the chip, and only each port's clock edges are kept.
set input [open $results/${top}_$mode.sdc r]
set text [string map [list "\\\n" " "] [read $input]]
close $input
set launches {}
set output_clocks {}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$} $line -> direction clock port]} {
    set edge [expr {[string match {* -clock_fall *} $line] ? "fall" : "rise"}]
    if {$direction eq "input"} {
      if {[lsearch -exact [value_or $launches $port {}] [list $clock $edge]] < 0} {
        dict lappend launches $port [list $clock $edge]
      }
    } else {
      dict set output_clocks $port $clock
    }
    continue
  }
  if {[regexp {^(set_driving_cell|set_clock_uncertainty) } $line]} {
    continue
  }
  eval $line
}

set clock_ports {}
set clock_of {}
set period {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lappend clock_ports $port
  dict set clock_of $port [get_name $clock]
  dict set period [get_name $clock] [get_property $clock period]
}

set current {}
proc set_launches {port edges} {
  global current
  foreach launch [value_or $current $port {}] {
    lassign $launch clock edge
    unset_input_delay -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] [get_ports $port]
  }
  foreach launch $edges {
    lassign $launch clock edge
    set_input_delay 0 -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] -add_delay [get_ports $port]
  }
  dict set current $port $edges
}

# Time from a launch edge to the edge that checks it: setup at the next
# capture edge, hold at the one before that
proc setup_edge {clock launch capture} {
  set cycle [dict get $::period $clock]
  expr {$launch eq $capture ? $cycle : $cycle / 2.0}
}
proc hold_edge {clock launch capture} {
  set cycle [dict get $::period $clock]
  expr {$launch eq $capture ? 0.0 : -$cycle / 2.0}
}

# From the launches to the setup and hold edges of a capture. The launch of
# another clock gets one cycle of the capture clock.
proc to_edges {launches clock capture} {
  set to_setup ""
  set to_hold ""
  foreach launch $launches {
    lassign $launch from edge
    if {$from ne $clock} {
      continue
    }
    set setup [setup_edge $clock $edge $capture]
    set hold [expr {-[hold_edge $clock $edge $capture]}]
    set to_setup [expr {$to_setup eq "" ? $setup : min($to_setup, $setup)}]
    set to_hold [expr {$to_hold eq "" ? $hold : min($to_hold, $hold)}]
  }
  if {$to_setup eq ""} {
    return [list [dict get $::period $clock] 0.0]
  }
  list $to_setup $to_hold
}

# Each port's capture clocks and edges, from its SDC launches
dict for {port edges} $launches {
  set_launches $port $edges
}
set_input_transition 10 [all_inputs]
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[dict exists $output_clocks $name]} {
    set_output_delay 0 -clock [dict get $output_clocks $name] $port
  }
}

set single {}
set both_edges {}
set several {}
dict for {port edges} $launches {
  set captures {}
  foreach capture {rise fall} {
    foreach end [find_timing_paths -from [get_ports $port] -${capture}_to [all_clocks] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1] {
      lappend captures [list [get_name [get_property $end endpoint_clock]] $capture]
    }
  }
  set captures [lsort -unique $captures]
  set clocks [lsort -unique [lmap capture $captures {lindex $capture 0}]]
  if {[llength $captures] == 0} {
    puts "model: $port reaches no register"
  } elseif {[llength $captures] == 1} {
    dict set single $port [lindex $captures 0]
  } elseif {[llength $clocks] == 1} {
    dict set both_edges $port [lindex $clocks 0]
  } else {
    dict set several $port $captures
  }
}

set launched {}
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $clock -to [all_outputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
      dict lappend launched [get_full_name [get_property $end endpoint]] [list [get_name $clock] $edge]
    }
  }
}
dict for {port edges} $launched {
  if {[llength [lsort -unique $edges]] > 1} {
    error "model: $port is launched by [lsort -unique $edges], which one arc per port cannot hold"
  }
}

# Every output is driven by a port buffer, whose input no load reaches
set port_buffer {}
dict for {port edges} $launched {
  set driver [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction==output"]
  set cell [get_cells -of_objects $driver]
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  if {[llength $driver] != 1 || [llength $inputs] != 1 || ![string match BUF* [get_property $cell ref_name]]} {
    error "model: $port is not driven by a buffer"
  }
  dict set port_buffer $port $inputs
}
puts [format "model: %d inputs with one capture edge, %d on both edges, %d on several clocks, %d outputs" \
  [dict size $single] [dict size $both_edges] [dict size $several] [dict size $launched]]

# Table indices. The data and load sweeps share their steps, and every
# second step of each sweep lies midway between two index points, where
# linear interpolation is measured.
set clock_index {2 10 25 50 100}
set data_index {2 5 10 20 40 80 160 320}
set load_index {1 2 4 8 16 32 64 128}

proc steps {index} {
  set steps {}
  foreach low [lrange $index 0 end-1] high [lrange $index 1 end] {
    lappend steps $low [expr {($low + $high) / 2.0}]
  }
  lappend steps [lindex $index end]
}

# A slack is beyond this bound where no path is timed
proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e6}
}

proc keep {key step value} {
  global figure
  if {[timed $value]} {
    set figure($key,$step) $value
  }
}

set data_ports [lsort -unique [concat [dict keys $launches]]]
set clock_step 0
foreach clock_slew [steps $clock_index] {
  set_input_transition $clock_slew [get_ports $clock_ports]

  # Clock tree paths over every register and macro clock pin, each edge
  # less its time
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latest {rise -1e9 fall -1e9}
    set earliest {rise 1e9 fall 1e9}
    foreach pin [all_registers -clock $clock -clock_pins] {
      foreach edge {rise fall} {
        set shift [expr {$edge eq "fall" ? [dict get $period $name] / 2.0 : 0.0}]
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {[timed $late]} {
          dict set latest $edge [expr {max([dict get $latest $edge], $late - $shift)}]
        }
        if {[timed $early]} {
          dict set earliest $edge [expr {min([dict get $earliest $edge], $early - $shift)}]
        }
      }
    }
    foreach edge {rise fall} {
      set figure(tree_max|$name|$edge,$clock_step) [dict get $latest $edge]
      set figure(tree_min|$name|$edge,$clock_step) [dict get $earliest $edge]
    }
  }

  set data_step 0
  foreach data_slew [steps $data_index] load [steps $load_index] {
    set_input_transition $data_slew [get_ports $data_ports]
    set step $clock_step,$data_step

    dict for {port capture} $single {
      lassign $capture clock edge
      lassign [to_edges [dict get $launches $port] $clock $edge] to_setup to_hold
      foreach rf {rise fall} {
        set slack [get_property [get_ports $port] slack_max_$rf]
        keep setup|$port|$clock|$edge|$rf $step [expr {[timed $slack] ? $to_setup - $slack : ""}]
        set slack [get_property [get_ports $port] slack_min_$rf]
        keep hold|$port|$clock|$edge|$rf $step [expr {[timed $slack] ? $to_hold - $slack : ""}]
      }
    }

    # Lane ports capture on both edges. Launched from one edge, their setup
    # is decided by the other edge half a cycle later and their hold by the
    # same edge, so two launches give all four arcs.
    foreach launch {rise fall} {
      set other [expr {$launch eq "rise" ? "fall" : "rise"}]
      dict for {port clock} $both_edges {
        set_launches $port [list [list $clock $launch]]
      }
      dict for {port clock} $both_edges {
        set half [expr {[dict get $period $clock] / 2.0}]
        foreach rf {rise fall} {
          set slack [get_property [get_ports $port] slack_max_$rf]
          keep setup|$port|$clock|$other|$rf $step [expr {[timed $slack] ? $half - $slack : ""}]
          set slack [get_property [get_ports $port] slack_min_$rf]
          keep hold|$port|$clock|$launch|$rf $step [expr {[timed $slack] ? -$slack : ""}]
        }
      }
    }

    # Ports that reach several clocks, the resets among them: a path search
    # for each, worst path per capture clock. A crossing gets the one-cycle
    # figure of its capture clock that gives the block's slack.
    dict for {port captures} $several {
      set edges [dict get $launches $port]
      foreach rf {rise fall} {
        foreach delay {max min} {
          set worst {}
          foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $delay \
              -group_path_count 1000 -endpoint_path_count 1] {
            set clock [get_name [get_property $end endpoint_clock]]
            set slack [get_property $end slack]
            if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
              dict set worst $clock $slack
            }
          }
          dict for {clock slack} $worst {
            lassign [to_edges $edges $clock rise] to_setup to_hold
            if {$delay eq "max"} {
              keep setup|$port|$clock|rise|$rf $step [expr {$to_setup - $slack}]
            } else {
              keep hold|$port|$clock|rise|$rf $step [expr {$to_hold - $slack}]
            }
          }
        }
      }
    }

    # Clock-to-output up to the input of each output's port buffer, which no
    # load changes; the buffer and the port net follow from the load sweep
    if {$data_step == 0} {
      dict for {port edges} $launched {
        lassign [lindex $edges 0] clock edge
        set shift [expr {$edge eq "fall" ? [dict get $period $clock] / 2.0 : 0.0}]
        set pin [dict get $port_buffer $port]
        foreach rf {rise fall} {
          set in_late($port|$rf,$clock_step) [expr {[get_property $pin arrival_max_$rf] - $shift}]
          set in_early($port|$rf,$clock_step) [expr {[get_property $pin arrival_min_$rf] - $shift}]
        }
      }
    }
    incr data_step
  }
  incr clock_step
}
puts [format "model: %d table points timed in %d s" [expr {$clock_step * $data_step}] [expr {[clock seconds] - $start}]]

# Port buffer and port net at each load, at the smallest and the largest
# clock slew, keeping the later and the earlier of the two. Each load needs
# the output nets' parasitics read again, and each read times the whole
# block anew, so the load sweep runs apart from the slew sweep.
set load_step 0
foreach load [steps $load_index] {
  set_load $load [all_outputs]
  read_spef $outputs_spef
  foreach clock_slew [list [lindex $clock_index 0] [lindex $clock_index end]] {
    set_input_transition $clock_slew [get_ports $clock_ports]
    dict for {port edges} $launched {
      set pin [dict get $port_buffer $port]
      set cycle [dict get $period [lindex $edges 0 0]]
      foreach rf {rise fall} {
        # The port's arrival from its slack against an output delay of 0
        set late [expr {$cycle - [get_property [get_ports $port] slack_max_$rf] - [get_property $pin arrival_max_$rf]}]
        set early [expr {[get_property [get_ports $port] slack_min_$rf] - [get_property $pin arrival_min_$rf]}]
        set slew_max [get_property [get_ports $port] slew_max_$rf]
        set slew_min [get_property [get_ports $port] slew_min_$rf]
        set key $port|$rf,$load_step
        set stage_late($key) [expr {[info exists stage_late($key)] ? max($stage_late($key), $late) : $late}]
        set stage_early($key) [expr {[info exists stage_early($key)] ? min($stage_early($key), $early) : $early}]
        set stage_slew_max($key) [expr {[info exists stage_slew_max($key)] ? max($stage_slew_max($key), $slew_max) : $slew_max}]
        set stage_slew_min($key) [expr {[info exists stage_slew_min($key)] ? min($stage_slew_min($key), $slew_min) : $slew_min}]
      }
    }
  }
  incr load_step
}
if {$load_step != $data_step} {
  error "model: $load_step load steps against $data_step data steps"
}
dict for {port edges} $launched {
  lassign [lindex $edges 0] clock edge
  foreach rf {rise fall} {
    for {set i 0} {$i < $clock_step} {incr i} {
      for {set j 0} {$j < $load_step} {incr j} {
        keep late|$port|$clock|$edge|$rf $i,$j [expr {$in_late($port|$rf,$i) + $stage_late($port|$rf,$j)}]
        keep early|$port|$clock|$edge|$rf $i,$j [expr {$in_early($port|$rf,$i) + $stage_early($port|$rf,$j)}]
        keep slew_max|$port|$clock|$edge|$rf $i,$j $stage_slew_max($port|$rf,$j)
        keep slew_min|$port|$clock|$edge|$rf $i,$j $stage_slew_min($port|$rf,$j)
      }
    }
  }
}
puts [format "model: %d load points timed in %d s" $load_step [expr {[clock seconds] - $start}]]

# Interpolation. Between two index points the chip's timer interpolates
# linearly. Midway it is measured against the block's figure, and every entry
# of a table cell is moved by the cell's largest error, towards the
# pessimistic side of the arc, so that the interpolation stays on that side.
set clock_steps $clock_step
set data_steps $data_step
set sign {setup 1 hold 1 late 1 early -1 slew_max 1 slew_min -1 tree_max 1 tree_min -1}

proc cell_errors {key sign} {
  global figure clock_steps data_steps error
  for {set i 0} {$i < $clock_steps - 1} {incr i 2} {
    for {set j 0} {$j < $data_steps - 1} {incr j 2} {
      set corners {}
      foreach point [list $i,$j [expr {$i + 2}],$j $i,[expr {$j + 2}] [expr {$i + 2}],[expr {$j + 2}]] {
        lappend corners [expr {[info exists figure($key,$point)] ? $figure($key,$point) : ""}]
      }
      if {[lsearch -exact $corners ""] >= 0} {
        continue
      }
      lassign $corners a b c d
      set worst 0.0
      foreach {u v} {1 0  0 1  1 1  2 1  1 2} {
        set point [expr {$i + $u}],[expr {$j + $v}]
        if {![info exists figure($key,$point)]} {
          continue
        }
        set x [expr {$u / 2.0}]
        set y [expr {$v / 2.0}]
        set line [expr {(1 - $x) * (1 - $y) * $a + $x * (1 - $y) * $b + (1 - $x) * $y * $c + $x * $y * $d}]
        set worst [expr {max($worst, $sign * ($figure($key,$point) - $line))}]
      }
      set error($key,$i,$j) $worst
    }
  }
}

proc tree_errors {key sign} {
  global figure clock_steps error
  for {set i 0} {$i < $clock_steps - 1} {incr i 2} {
    set line [expr {($figure($key,$i) + $figure($key,[expr {$i + 2}])) / 2.0}]
    set error($key,$i,0) [expr {max(0.0, $sign * ($figure($key,[expr {$i + 1}]) - $line))}]
  }
}

# The margin of an entry, the largest error of the cells around it
proc margin {key i j} {
  global error
  set worst 0.0
  foreach u {-2 0} {
    foreach v {-2 0} {
      set cell $key,[expr {$i + $u}],[expr {$j + $v}]
      if {[info exists error($cell)]} {
        set worst [expr {max($worst, $error($cell))}]
      }
    }
  }
  return $worst
}

set worst_margin {}
foreach key [lsort -unique [lmap entry [array names figure] {lindex [split $entry ,] 0}]] {
  set kind [lindex [split $key |] 0]
  if {[string match tree_* $kind]} {
    tree_errors $key [dict get $sign $kind]
  } else {
    cell_errors $key [dict get $sign $kind]
  }
}
foreach cell [array names error] {
  set kind [lindex [split $cell |] 0]
  dict set worst_margin $kind [expr {max([value_or $worst_margin $kind 0.0], $error($cell))}]
}
dict for {kind worst} $worst_margin {
  puts [format "model: largest interpolation margin of %s arcs %.3f ps" $kind $worst]
}

# The chip's timer drives an input pin's capacitance as one lump, where the
# block's own timing drives the port net with its wire, and the two give
# different slews beyond the pin. A figure that turns optimistic as a slew
# grows (hold with the data slew, setup, early output and the earliest tree
# path with the clock slew) therefore keeps the most pessimistic value from
# the smallest index up to its own.
set envelope {hold data setup clock early clock tree_min clock}

# The envelope leaves a residue where the port net's resistance moves the
# slew beyond the pin, up to 4.3 ps (hold of the lane scan inputs at FF) in
# the read-back of the release's views. Every check and clock-to-output is
# moved by a guard band of 5 ps towards its pessimistic side to cover it.
set guard {setup 5.0 hold 5.0 late 5.0 early 5.0}

proc moved {key i j point} {
  global figure sign
  set kind [lindex [split $key |] 0]
  expr {$figure($key,$point) + [dict get $sign $kind] * [margin $key $i $j]}
}

# Entries at the index points, moved by their margin and rounded outwards
proc entry {key i j {point ""}} {
  global sign envelope guard
  set kind [lindex [split $key |] 0]
  if {$point eq ""} {
    set point $i,$j
  }
  set value [moved $key $i $j $point]
  if {[dict exists $envelope $kind]} {
    for {set k 0} {$k < [expr {[dict get $envelope $kind] eq "data" ? $j : $i}]} {incr k 2} {
      if {[string match tree_* $kind]} {
        set other [moved $key $k 0 $k]
      } elseif {[dict get $envelope $kind] eq "data"} {
        set other [moved $key $i $k $i,$k]
      } else {
        set other [moved $key $k $j $k,$j]
      }
      set value [expr {[dict get $sign $kind] > 0 ? max($value, $other) : min($value, $other)}]
    }
  }
  if {[dict exists $guard $kind]} {
    set value [expr {$value + [dict get $sign $kind] * [dict get $guard $kind]}]
  }
  if {[dict get $sign $kind] > 0} {
    return [format %.3f [expr {ceil($value * 1000.0) / 1000.0}]]
  }
  format %.3f [expr {floor($value * 1000.0) / 1000.0}]
}

proc table {key rows columns} {
  set lines {}
  for {set i 0} {$i < $rows} {incr i 2} {
    set row {}
    for {set j 0} {$j < $columns} {incr j 2} {
      lappend row [entry $key $i $j]
    }
    lappend lines "\"[join $row ", "]\""
  }
  join $lines ", \\\n            "
}

# Port figures. Pin capacitance is the port net's total with its wire at
# this corner, the larger of its rise and fall values.
proc net_capacitance {port} {
  sta::redirect_string_begin
  report_net -digits 4 $port
  set said [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $said -> low high]} {
    return 0.0
  }
  expr {$high eq "" ? $low : $high}
}

set area 0.0
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

proc quoted {values} {
  return "\"[join $values ", "]\""
}

proc pin_text {port side} {
  global single both_edges several launched clock_index data_index load_index clock_steps data_steps figure
  set text ""
  set direction [get_property [get_ports $port] direction]
  append text "    pin(\"$port\") {\n"
  append text "      direction : $direction;\n"
  # The output tables hold the port net's own wire, and the timer adds an
  # output pin's capacitance to its load, so outputs are given none
  if {$direction eq "input"} {
    append text [format "      capacitance : %.4f;\n" [net_capacitance $port]]
  }
  if {[lsearch -exact $::clock_ports $port] >= 0} {
    append text "      clock : true;\n"
    set clock [dict get $::clock_of $port]
    foreach kind {tree_min tree_max} type {min_clock_tree_path max_clock_tree_path} {
      append text "      timing() {\n"
      append text "        timing_sense : positive_unate;\n"
      append text "        timing_type : $type;\n"
      foreach edge {rise fall} {
        set key $kind|$clock|$edge
        set values {}
        for {set i 0} {$i < $clock_steps} {incr i 2} {
          lappend values [entry $key $i 0 $i]
        }
        append text "        cell_$edge\(insertion\) {\n"
        append text "          index_1([quoted $clock_index]);\n"
        append text "          values([quoted $values]);\n"
        append text "        }\n"
      }
      append text "      }\n"
    }
  }

  # Setup and hold, the same in both libraries
  set arcs {}
  foreach kind {setup hold} {
    foreach key [array names figure [string map {[ \\[ ] \\]} "$kind|$port|*,0,0"]] {
      lappend arcs [lrange [split [lindex [split $key ,] 0] |] 2 3]
    }
  }
  foreach arc [lsort -unique $arcs] {
    lassign $arc clock edge
    set clock_pin [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    foreach kind {setup hold} {
      set keys {}
      foreach rf {rise fall} {
        if {[info exists figure($kind|$port|$clock|$edge|$rf,0,0)]} {
          lappend keys $rf $kind|$port|$clock|$edge|$rf
        }
      }
      if {![llength $keys]} {
        continue
      }
      append text "      timing() {\n"
      append text "        related_pin : \"$clock_pin\";\n"
      append text "        timing_type : ${kind}_[expr {$edge eq "rise" ? "rising" : "falling"}];\n"
      foreach {rf key} $keys {
        append text "        ${rf}_constraint(constraint) {\n"
        append text "          index_1([quoted $data_index]);\n"
        append text "          index_2([quoted $clock_index]);\n"
        append text "          values([transposed $key]);\n"
        append text "        }\n"
      }
      append text "      }\n"
    }
  }

  # Clock-to-output, the latest in the late library and the earliest in the
  # early one
  if {[dict exists $launched $port]} {
    lassign [lindex [dict get $launched $port] 0] clock edge
    set clock_pin [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set delay [expr {$side eq "late" ? "late" : "early"}]
    set slew [expr {$side eq "late" ? "slew_max" : "slew_min"}]
    append text "      timing() {\n"
    append text "        related_pin : \"$clock_pin\";\n"
    append text "        timing_type : [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}];\n"
    append text "        timing_sense : non_unate;\n"
    foreach rf {rise fall} {
      foreach group [list cell_$rf ${rf}_transition] kind [list $delay $slew] {
        set key $kind|$port|$clock|$edge|$rf
        if {![info exists figure($key,0,0)]} {
          continue
        }
        append text "        $group\(output) {\n"
        append text "          index_1([quoted $clock_index]);\n"
        append text "          index_2([quoted $load_index]);\n"
        append text "          values([table $key $clock_steps $data_steps]);\n"
        append text "        }\n"
      }
    }
    append text "      }\n"
  }
  append text "    }\n"
  return $text
}

# Constraint tables run over the data slew, then the clock slew
proc transposed {key} {
  global clock_steps data_steps
  set lines {}
  for {set j 0} {$j < $data_steps} {incr j 2} {
    set row {}
    for {set i 0} {$i < $clock_steps} {incr i 2} {
      lappend row [entry $key $i $j]
    }
    lappend lines "\"[join $row ", "]\""
  }
  join $lines ", \\\n            "
}

# Buses keep their bits as pins with plain brackets, which match the
# netlist's escaped names and the LEF pins
set buses {}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  lappend ports $name
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  }
}

set voltage [dict get {SS 0.63 TT 0.70 FF 0.77} $kit]
set temperature [dict get {SS 100 TT 25 FF 0} $kit]
foreach side {late early} {
  set library ${top}_${mode}_[string tolower $kit]_$side
  set text "library ($library) {\n"
  append text "  delay_model : table_lookup;\n"
  append text "  time_unit : \"1ps\";\n"
  append text "  capacitive_load_unit (1,ff);\n"
  append text "  voltage_unit : \"1V\";\n"
  append text "  current_unit : \"1mA\";\n"
  append text "  leakage_power_unit : \"1pW\";\n"
  append text "  pulling_resistance_unit : \"1kohm\";\n"
  foreach threshold {input_threshold_pct output_threshold_pct} {
    append text "  ${threshold}_rise : 50;\n  ${threshold}_fall : 50;\n"
  }
  append text "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;\n"
  append text "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;\n"
  append text "  slew_derate_from_library : 1.0;\n"
  append text "  nom_process : 1.0;\n  nom_temperature : $temperature;\n  nom_voltage : $voltage;\n"
  append text "  lu_table_template(constraint) {\n"
  append text "    variable_1 : constrained_pin_transition;\n    variable_2 : related_pin_transition;\n"
  append text "    index_1([quoted $data_index]);\n    index_2([quoted $clock_index]);\n  }\n"
  append text "  lu_table_template(output) {\n"
  append text "    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n"
  append text "    index_1([quoted $clock_index]);\n    index_2([quoted $load_index]);\n  }\n"
  append text "  lu_table_template(insertion) {\n"
  append text "    variable_1 : input_net_transition;\n    index_1([quoted $clock_index]);\n  }\n"
  dict for {base bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    append text "  type (\"$base\") {\n    base_type : array;\n    data_type : bit;\n"
    append text "    bit_width : [expr {$high - $low + 1}];\n    bit_from : $high;\n    bit_to : $low;\n  }\n"
  }
  append text "  cell (\"$top\") {\n"
  append text [format "    area : %.3f;\n" $area]
  append text "    is_macro_cell : true;\n"
  foreach port $ports {
    if {![regexp {^\w+$} $port]} {
      continue
    }
    append text [pin_text $port $side]
  }
  dict for {base bits} $buses {
    set port [lindex [get_ports "$base\[[lindex $bits 0]\]"] 0]
    append text "    bus(\"$base\") {\n"
    append text "      bus_type : $base;\n"
    append text "      direction : [get_property $port direction];\n"
    foreach bit [lsort -integer -decreasing $bits] {
      append text [pin_text "$base\[$bit\]" $side]
    }
    append text "    }\n"
  }
  append text "  }\n}\n"
  set output [open $results/${top}_${mode}_${corner}_$side.lib.part w]
  puts -nonewline $output $text
  close $output
  file rename -force $results/${top}_${mode}_${corner}_$side.lib.part $results/${top}_${mode}_${corner}_$side.lib
}
puts [format "model: %s written in %d s" $mode [expr {[clock seconds] - $start}]]
