# Timing repair on the routed block by threshold swaps

source flow/lib.tcl

load_stage $results/5_2_route.odb $::env(FLOW_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Routed parasitics, extracted in a session of their own (flow/extract.tcl)
read_spef -corner slow $results/5_2_route.spef
read_spef -corner fast $results/5_2_route.spef
report_figures $reports/5_3_eco_before.txt

# The repair only swaps a cell for another threshold flavour of itself. The
# kit draws the flavours alike but for the implant (their abstracts differ
# only in the threshold layers of the obstructions), so every wire stays
# valid and nothing is routed again. An incremental detailed route would
# assign tracks to every net of the block again (2 hours and 42 GB here).
proc flavour {master vt} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$vt" name
  return [$::db findMaster $name]
}

# Kit flavours from slow to fast
set vt_order {R L SL}
proc vt_of {master} {
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt
  return $vt
}

proc shapes {master} {
  set result [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend result [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend result [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $result]
}

# A swap whose two masters differ in outline, pins or obstructions stops
# the stage, since the routes would no longer fit the cell
set checked [dict create]
proc swap {inst master} {
  set old [$inst getMaster]
  set pair "[$old getName] [$master getName]"
  if {![dict exists $::checked $pair]} {
    if {[shapes $old] ne [shapes $master]} {
      error "eco: [$old getName] and [$master getName] differ in layout"
    }
    dict set ::checked $pair 1
  }
  $inst swapMaster $master
}

# Cells of a path's data part, the launching register included. The clock
# tree and the capturing register or macro are left alone.
proc data_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set cell [$pin instance]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [dict exists $cells $inst]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
      dict set cells $inst $cell
    }
  }
  return $cells
}

proc worst_pin_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# One pass over the failing endpoints of a check: each cell on their paths
# moves one flavour (faster for setup, slower for hold). A move stays if it
# helps the cell's own pins and leaves the other check at its margin, or no
# worse than before.
proc swap_pass {delay corner margin other other_margin step} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]

  # A timing update frees the paths, so their cells are listed first
  set cells [dict create]
  foreach path_end $ends {
    set cells [dict merge $cells [data_cells $path_end]]
  }
  set moves 0
  dict for {inst cell} $cells {
    set master [$inst getMaster]
    set index [expr {[lsearch -exact $::vt_order [vt_of $master]] + $step}]
    if {$index < 0 || $index >= [llength $::vt_order]} {
      continue
    }
    set target [flavour $master [lindex $::vt_order $index]]
    if {$target eq "NULL"} {
      continue
    }
    set before [worst_pin_slack $cell $delay]
    set other_before [worst_pin_slack $cell $other]
    swap $inst $target
    set after [worst_pin_slack $cell $delay]
    set other_after [worst_pin_slack $cell $other]
    if {$after <= $before || ($other_after < $other_margin && $other_after < $other_before)} {
      swap $inst $master
    } else {
      incr moves
      dict incr ::swaps "[vt_of $master] to [vt_of $target]"
    }
  }
  return [list [llength $ends] $moves]
}

set swaps [dict create]
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF" $setup_slack $hold_slack]

step repair_setup {
  for {set pass 1} {$pass <= 10 && [worst_slack -max -corner slow] < $setup_margin} {incr pass} {
    lassign [swap_pass max slow $setup_margin min $hold_margin 1] ends moves
    puts [format "eco: setup pass %d, %d endpoints under margin, %d swaps, worst %.1f ps" $pass $ends $moves [worst_slack -max -corner slow]]
    if {$moves == 0} {
      break
    }
  }
}

step repair_hold {
  for {set pass 1} {$pass <= 10 && [worst_slack -min -corner fast] < $hold_margin} {incr pass} {
    lassign [swap_pass min fast $hold_margin max $setup_margin -1] ends moves
    puts [format "eco: hold pass %d, %d endpoints under margin, %d swaps, worst %.1f ps" $pass $ends $moves [worst_slack -min -corner fast]]
    if {$moves == 0} {
      break
    }
  }
}

# Slew over its limit after routing: the driver of the pin moves one flavour
# faster, if hold on its pins keeps its margin or gets no worse. A hold swap
# can also weaken a driver, so this comes last.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

step repair_slew {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set violators [slew_violators]
    if {[llength $violators] == 0} {
      break
    }
    set moves 0
    foreach name $violators {
      set pin [get_pins $name]
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      set index [expr {[lsearch -exact $vt_order [vt_of $master]] + 1}]
      if {$index < 1 || $index >= [llength $vt_order]} {
        continue
      }
      set before [get_property $pin slew_max]
      set hold_before [worst_pin_slack $cell min]
      swap $inst [flavour $master [lindex $vt_order $index]]
      set hold_after [worst_pin_slack $cell min]
      if {[get_property $pin slew_max] >= $before || ($hold_after < $hold_margin && $hold_after < $hold_before)} {
        swap $inst $master
      } else {
        incr moves
        dict incr swaps "[vt_of $master] to [lindex $vt_order $index]"
      }
    }
    puts "eco: slew pass $pass, [llength $violators] pins over their limit, $moves swaps"
  }
  puts "eco: [llength [slew_violators]] pins over their slew limit after the repair"
}

puts "eco: swaps [dict size $swaps] kinds: $swaps"
save_stage 5_3_eco
report_figures $reports/5_3_eco.txt
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF after the repair" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
