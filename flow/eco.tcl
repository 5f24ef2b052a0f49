# Timing repair on the routed block by threshold swaps

source flow/lib.tcl

# The flow's constraints give scan_en extra hold before routing; this stage
# judges it as sign-off does
set ::routed_repair 1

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

# The port budgets count from the register nearest the tree's mean arrival,
# chosen when the constraints are read. Read before the parasitics, the
# choice fell on u_nco.cosine_partial[16] on the release 1.1 database, where
# sign-off takes u_pfb.block_q[20], and this stage read 5.10 ps of hold at FF
# where sign-off read 3.59 (run record Repeatability of the flow, section
# Sign-off margins of the routed repair).
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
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

# The worst hold at FF, scan_en into the scan enables included
proc worst_hold {} {
  return [worst_slack -min -corner fast]
}

# One pass over the failing endpoints of a check: each cell on their paths
# moves one flavour (faster for setup, slower for hold). A move stays if it
# helps the cell's own pins and leaves the other check at its margin, or no
# worse than before.
#
# A hold pass also moves the capturing register. The scan flop's hold time
# at its scan input differs between flavours: in candidate B of release 1.3
# a shift path straight from u_tracker.u_correlator.differential_sum[0][12],
# whose output also starts the block's worst setup path, into
# u_tracker.d_im[21]/SI kept 3.7 ps of hold at FF, and the capturing flop
# moved from L to R gave it 5.9 ps, with the worst setup at SS unchanged.
proc capture_cell {path_end} {
  set pin [[$path_end path] pin]
  set cell [$pin instance]
  if {[catch {sta::sta_to_db_inst $cell} inst] || $inst eq "" || $inst eq "NULL"} {
    return {}
  }
  if {[$inst findITerm CLK] eq "NULL" || ![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    return {}
  }
  return [dict create $inst $cell]
}

proc swap_pass {delay corner margin other other_margin step} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]

  # A timing update frees the paths, so their cells are listed first
  set cells [dict create]
  foreach path_end $ends {
    set cells [dict merge $cells [data_cells $path_end]]
    if {$delay eq "min"} {
      set cells [dict merge $cells [capture_cell $path_end]]
    }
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

# Trunk balance on the routed parasitics. The trunk is an H-tree whose
# branches see the same stages and wire lengths as placed, but the router
# can detour a branch: in the sixth full pass, M6 over the right half of the
# strip was full of buffer read data and clock via stacks, and the guide of
# core_clk_trunk_10_net ran 15 um south and 20 um on M4, so every tap of
# bins 4 to 7 came 8 to 14 ps after those of bins 0 to 3 at both corners,
# and four shift paths from bin 3 into bin 4 missed hold by 3.8 ps. The
# early branches are slowed by threshold swaps of their trunk and tap
# buffers, from the top of the tree down. Each pass reads the earliest and
# latest tap once, at its start, and measures a branch's room against that
# latest tap. A swap stays when every tap stays within that reading at both
# corners, and when the worst hold at FF and the worst setup at SS each keep
# their margin or get no worse. Reading the latest tap again after each swap,
# with 0.5 ps allowed past it, let the latest creep up from swap to swap and
# widened the spread at SS from 4.54 to 5.19 ps in release 1.2.
proc clock_output_arrival {inst scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene [$inst getName]/Y
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "eco: no core_clk arrival at [$inst getName]/Y in the $scene scene"
  }
  return $early
}

proc taps_below {inst} {
  if {[string match core_clk_tap_* [$inst getName]]} {
    return [list $inst]
  }
  set taps {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend taps {*}[taps_below [$iterm getInst]]
    }
  }
  return $taps
}

proc latest_tap {taps scene} {
  set latest 0.0
  foreach tap $taps {
    set latest [expr {max($latest, [clock_output_arrival $tap $scene])}]
  }
  return $latest
}

proc tap_span {scene} {
  set arrivals [lmap tap $::all_taps {clock_output_arrival $tap $scene}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc tap_table {title} {
  set lines [list $title [format "  %-18s %10s %10s %s" tap "FF (ps)" "SS (ps)" flavour]]
  foreach tap [lsort -dictionary -index 0 [lmap tap $::all_taps {list [$tap getName] $tap}]] {
    lassign $tap name inst
    lappend lines [format "  %-18s %10.2f %10.2f %s" $name [clock_output_arrival $inst fast] \
      [clock_output_arrival $inst slow] [vt_of [$inst getMaster]]]
  }
  foreach scene {fast slow} {
    lassign [tap_span $scene] earliest latest
    lappend lines [format "  %s: latest %.2f ps, earliest %.2f ps, spread %.2f ps" $scene \
      $latest $earliest [expr {$latest - $earliest}]]
  }
  return [join $lines "\n"]
}

set layout_equal [dict create]
proc same_layout {old master} {
  set pair "[$old getName] [$master getName]"
  if {![dict exists $::layout_equal $pair]} {
    dict set ::layout_equal $pair [expr {[shapes $old] eq [shapes $master]}]
  }
  return [dict get $::layout_equal $pair]
}

set trunk_root [$block findInst core_clk_trunk_2]
if {$trunk_root eq "NULL"} {
  error "eco: the core clock trunk has no core_clk_trunk_2"
}
set all_taps [taps_below $trunk_root]
if {[llength $all_taps] == 0} {
  error "eco: no tap buffer below core_clk_trunk_2"
}
set trunk_nodes {}
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_(trunk_[0-9]+|tap_[0-9]+_[0-9]+)$} [$inst getName]] && $inst ne $trunk_root
      && [$inst getName] ne "core_clk_trunk_1"} {
    lappend trunk_nodes [list [clock_output_arrival $inst fast] $inst]
  }
}
set trunk_nodes [lmap item [lsort -real -index 0 $trunk_nodes] {lindex $item 1}]

set trunk_report [open $reports/5_3_eco_trunk.txt w]
puts $trunk_report [tap_table "Core clock tap outputs before the balance: early arrival (early derate), ps"]
step balance_trunk {
  set trunk_moves 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    foreach scene {fast slow} {
      dict set window $scene [tap_span $scene]
    }
    set moves 0
    foreach inst $trunk_nodes {
      set taps [taps_below $inst]
      set room 1e9
      foreach scene {fast slow} {
        set latest [lindex [dict get $window $scene] 1]
        set room [expr {min($room, $latest - [latest_tap $taps $scene])}]
      }
      if {$room < 1.0} {
        continue
      }
      set master [$inst getMaster]
      set index [expr {[lsearch -exact $vt_order [vt_of $master]] - 1}]
      if {$index < 0} {
        continue
      }
      set target [flavour $master [lindex $vt_order $index]]
      if {$target eq "NULL" || ![same_layout $master $target]} {
        continue
      }
      set hold_before [worst_hold]
      set setup_before [worst_slack -max -corner slow]
      $inst swapMaster $target
      set keep 1
      set spans {}
      foreach scene {fast slow} {
        lassign [dict get $window $scene] earliest latest
        lassign [tap_span $scene] earliest_after latest_after
        lappend spans [format "%s %.2f to %.2f ps" $scene $earliest_after $latest_after]
        if {$earliest_after < $earliest || $latest_after > $latest} {
          set keep 0
        }
      }
      set hold_after [worst_hold]
      set setup_after [worst_slack -max -corner slow]
      if {($hold_after < $hold_margin && $hold_after < $hold_before)
          || ($setup_after < $setup_margin && $setup_after < $setup_before)} {
        set keep 0
      }
      set figures [format "room %.1f ps, taps %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
        $room [join $spans ", "] $hold_before $hold_after $setup_before $setup_after]
      if {$keep} {
        incr moves
        dict incr swaps "[vt_of $master] to [vt_of $target]"
        puts "eco: trunk [$inst getName] [vt_of $master] to [vt_of $target], $figures"
      } else {
        $inst swapMaster $master
        puts "eco: trunk [$inst getName] kept [vt_of $master], $figures"
      }
    }
    incr trunk_moves $moves
    puts "eco: trunk balance pass $pass, $moves swaps"
    if {$moves == 0} {
      break
    }
  }
}
puts $trunk_report [tap_table "After the balance, $trunk_moves swaps"]
close $trunk_report

set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_hold]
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

# Setup paths whose cells are already of the fastest flavour, such as the
# correlator's running sums: the leaf buffer that clocks the capturing flop,
# or the pad or gate above it once the leaf is of the slowest flavour, moves
# one flavour slower, so that the flop captures later. The move stays
# when the endpoint gains, the worst setup at SS keeps its margin or gets no
# worse, and the worst hold at FF keeps its margin or gets no worse. The data
# swaps then run again on what is left.
# A move may not take any leaf below the moved cell past the latest leaf
# output of the core clock at its start, at SS or at FF, so that the tree's
# insertion and its skew stay as the tree was built. Without that bound the
# moves of candidate A of release 1.3 raised the insertion at SS from
# 338.1 ps to 342.1 ps.
proc output_pin {inst} {
  expr {[$inst findITerm Y] ne "NULL" ? "[$inst getName]/Y" : "[$inst getName]/GCLK"}
}

proc late_arrival {inst scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene [output_pin $inst]
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "eco: no core_clk arrival at [output_pin $inst] in the $scene scene"
  }
  return $late
}

proc leaves_below {inst} {
  if {[string match core_clk_leaf_* [$inst getName]]} {
    return [list $inst]
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  set leaves {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves {*}[leaves_below [$iterm getInst]]
    }
  }
  return $leaves
}

proc latest_leaf {leaves scene} {
  set latest -1e9
  foreach leaf $leaves {
    set latest [expr {max($latest, [late_arrival $leaf $scene])}]
  }
  return $latest
}

proc capture_buffer {path_end} {
  set pin [[$path_end path] pin]
  if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "" || $inst eq "NULL"} {
    return ""
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  set buffer [$driver getInst]
  if {![regexp {^core_clk_(leaf|pad)_[0-9]+$} [$buffer getName]]} {
    return ""
  }

  # A leaf already of the slowest flavour hands the move to the pad or the
  # second gate above it
  if {[vt_of [$buffer getMaster]] eq [lindex $::vt_order 0]} {
    set above [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$above eq "NULL" || $above eq ""} {
      return ""
    }
    set buffer [$above getInst]
    if {![regexp {^core_clk_pad_[0-9]+$} [$buffer getName]] && ![string match ICG* [[$buffer getMaster] getName]]} {
      return ""
    }
  }
  return $buffer
}

step repair_setup_capture {
  set all_leaves {}
  foreach inst [$block getInsts] {
    if {[string match core_clk_leaf_* [$inst getName]]} {
      lappend all_leaves $inst
    }
  }
  foreach scene {slow fast} {
    dict set leaf_bound $scene [latest_leaf $all_leaves $scene]
  }
  puts [format "eco: capture moves bounded by the latest leaf output, %.1f ps at SS, %.1f ps at FF" \
    [dict get $leaf_bound slow] [dict get $leaf_bound fast]]
  set capture_moves 0
  for {set pass 1} {$pass <= 6 && [worst_slack -max -corner slow] < $setup_margin} {incr pass} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    set candidates [dict create]
    foreach path_end $ends {
      set buffer [capture_buffer $path_end]
      if {$buffer ne "" && ![dict exists $candidates $buffer]} {
        dict set candidates $buffer [get_full_name [[$path_end path] pin]]
      }
    }
    set moves 0
    dict for {buffer endpoint} $candidates {
      set master [$buffer getMaster]
      set index [expr {[lsearch -exact $vt_order [vt_of $master]] - 1}]
      if {$index < 0} {
        continue
      }
      set target [flavour $master [lindex $vt_order $index]]
      if {$target eq "NULL" || ![same_layout $master $target]} {
        continue
      }
      set end_before [get_property [get_pins $endpoint] slack_max]
      set hold_before [worst_hold]
      set setup_before [worst_slack -max -corner slow]
      $buffer swapMaster $target
      set below [leaves_below $buffer]
      set over 0
      foreach scene {slow fast} {
        if {[llength $below] > 0 && [latest_leaf $below $scene] > [dict get $leaf_bound $scene]} {
          set over 1
        }
      }
      if {$over} {
        $buffer swapMaster $master
        puts [format "eco: capture clock %s kept %s for %s: a leaf below would pass the latest" \
          [$buffer getName] [vt_of $master] $endpoint]
        continue
      }
      set end_after [get_property [get_pins $endpoint] slack_max]
      set hold_after [worst_hold]
      set setup_after [worst_slack -max -corner slow]
      if {$end_after <= $end_before || ($hold_after < $hold_margin && $hold_after < $hold_before)
          || ($setup_after < $setup_margin && $setup_after < $setup_before)} {
        $buffer swapMaster $master
      } else {
        incr moves
        dict incr swaps "[vt_of $master] to [vt_of $target]"
        puts [format "eco: capture clock %s %s to %s for %s, endpoint %.1f to %.1f ps, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
          [$buffer getName] [vt_of $master] [vt_of $target] $endpoint $end_before $end_after $hold_before $hold_after $setup_before $setup_after]
      }
    }
    incr capture_moves $moves
    puts [format "eco: capture clock pass %d, %d endpoints under margin, %d buffers tried, %d swaps, worst %.1f ps" \
      $pass [llength $ends] [dict size $candidates] $moves [worst_slack -max -corner slow]]
    if {$moves == 0} {
      break
    }
    for {set round 1} {$round <= 3 && [worst_slack -max -corner slow] < $setup_margin} {incr round} {
      lassign [swap_pass max slow $setup_margin min $hold_margin 1] ends moves
      puts [format "eco: setup pass after capture %d.%d, %d endpoints under margin, %d swaps, worst %.1f ps" $pass $round $ends $moves [worst_slack -max -corner slow]]
      if {$moves == 0} {
        break
      }
    }
  }
}

# Insertion of the core clock at SS, the latest register clock pin without
# the derates, against ECO_INSERTION_LIMIT. Candidate B of release 1.3 left
# the ECO at 330.1 ps (u_tracker.u_correlator.accumulator_re[162], below
# core_clk_tap_6_0 of flavour L, its leaf and both gates above of flavour
# SL), over the release's 330 ps. The clock cells above the latest pin, from
# its leaf up to its tap and then the trunk buffers above the tap, are tried
# one flavour faster, the lowest first. A move stays when the latest pin
# comes earlier, the worst setup at SS keeps its margin or gets no worse,
# and the worst hold at FF stays at 0 ps or more or gets no worse: the hold
# repair that follows restores its margin.
# The trunk is needed where the branch below the tap is SLVT already, as at
# 350.8 ps in release 1.6's first routed build. A trunk buffer moves a whole
# bin, and the paths into it lose setup (core_clk_trunk_13 to SLVT took the
# insertion to 346.0 ps and the worst setup from 8.3 to 4.4 ps), so its move
# may leave setup at 0 ps or more, and a setup repair follows the trim.
# In candidate B, core_clk_tap_6_0 moved to SL took the insertion to
# 329.5 ps and a shift path launched below it to 3.7 ps of hold
# (u_tracker.u_correlator.accumulator_im[19]/SI). The launch moves that
# follow may not take the insertion past the larger of the limit and its
# figure at their start.
set insertion_limit $::env(ECO_INSERTION_LIMIT)
# The block-wide late derate, from the flow's SDC or a file it sources
proc sdc_late_derate {file} {
  set derate ""
  set handle [open $file r]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[regexp {^source\s+(\S+)\s*$} $line -> sourced]} {
      set found [sdc_late_derate $sourced]
      if {$found ne ""} {
        set derate $found
      }
    }
    regexp {^set_timing_derate -late ([0-9.]+)\s*$} $line -> derate
  }
  return $derate
}
set late_derate [sdc_late_derate $::env(FLOW_SDC)]
if {$late_derate eq ""} {
  error "eco: no block-wide set_timing_derate -late in $::env(FLOW_SDC)"
}
set clock_pins [all_registers -clock core_clk -clock_pins]

# The latest core_clk register clock pin at SS without the late derate, and
# the pin
proc latest_register {} {
  set_timing_derate -late 1.0
  set latest -1e9
  set latest_pin ""
  foreach pin $::clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
  }
  set_timing_derate -late $::late_derate
  if {$latest_pin eq ""} {
    error "eco: no core_clk arrival at any register clock pin"
  }
  return [list $latest [get_full_name $latest_pin]]
}

# Clock cells above a register clock pin, from its leaf up to its tap
proc clock_cells_above {pin_name} {
  set cells {}
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  set input [$inst findITerm CLK]
  while {1} {
    set net [$input getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set cell [$driver getInst]
    lappend cells $cell
    if {[string match core_clk_tap_* [$cell getName]]} {
      break
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
  }
  return $cells
}

# Trunk buffers above a tap, from the tap's driver up to the port
proc trunk_above {tap} {
  set cells {}
  set input [$tap findITerm A]
  while {1} {
    set net [$input getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {![string match core_clk_trunk_* [$cell getName]]} {
      break
    }
    lappend cells $cell
    set input [$cell findITerm A]
  }
  return $cells
}

step trim_insertion {
  lassign [latest_register] latest pin
  puts [format "eco: core_clk insertion at SS %.1f ps at %s, limit %.1f ps" $latest $pin $insertion_limit]
  set trims 0
  while {$latest > $insertion_limit && $trims < 20} {
    set moved 0
    set cells [clock_cells_above $pin]
    set tap [lindex $cells end]
    if {$tap ne "" && [string match core_clk_tap_* [$tap getName]]} {
      lappend cells {*}[trunk_above $tap]
    }
    foreach cell $cells {
      set master [$cell getMaster]
      set vt [vt_of $master]
      set index [expr {[lsearch -exact $vt_order $vt] + 1}]
      if {$vt eq "" || $index >= [llength $vt_order]} {
        continue
      }
      set target [flavour $master [lindex $vt_order $index]]
      if {$target eq "NULL" || ![same_layout $master $target]} {
        continue
      }
      set hold_before [worst_hold]
      set setup_before [worst_slack -max -corner slow]
      $cell swapMaster $target
      lassign [latest_register] latest_after pin_after
      set hold_after [worst_hold]
      set setup_after [worst_slack -max -corner slow]
      set figures [format "insertion %.1f to %.1f ps, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
        $latest $latest_after $hold_before $hold_after $setup_before $setup_after]
      set setup_floor [expr {[string match core_clk_trunk_* [$cell getName]] ? 0.0 : $setup_margin}]
      if {$latest_after >= $latest || ($hold_after < 0.0 && $hold_after < $hold_before)
          || ($setup_after < $setup_floor && $setup_after < $setup_before)} {
        $cell swapMaster $master
        puts "eco: insertion [$cell getName] kept $vt, $figures"
        continue
      }
      puts "eco: insertion [$cell getName] $vt to [vt_of $target], $figures"
      dict incr swaps "$vt to [vt_of $target]"
      set latest $latest_after
      set pin $pin_after
      set moved 1
      incr trims
      break
    }
    if {!$moved} {
      break
    }
  }
  puts [format "eco: core_clk insertion at SS %.1f ps at %s after %d moves" $latest $pin $trims]
}

step repair_setup_after_trim {
  for {set pass 1} {$pass <= 10 && [worst_slack -max -corner slow] < $setup_margin} {incr pass} {
    lassign [swap_pass max slow $setup_margin min $hold_margin 1] ends moves
    puts [format "eco: setup pass %d after the trim, %d endpoints under margin, %d swaps, worst %.1f ps" $pass $ends $moves [worst_slack -max -corner slow]]
    if {$moves == 0} {
      break
    }
  }
}

step repair_hold {
  for {set pass 1} {$pass <= 10 && [worst_hold] < $hold_margin} {incr pass} {
    lassign [swap_pass min fast $hold_margin max $setup_margin -1] ends moves
    puts [format "eco: hold pass %d, %d endpoints under margin, %d swaps, worst %.1f ps" $pass $ends $moves [worst_hold]]
    if {$moves == 0} {
      break
    }
  }
}

# Hold paths that the data swaps leave short, such as a shift path from one
# flop's output straight into the next flop's scan input, whose launching
# flop is already of the slowest flavour: the clock buffer that drives the
# launching flop moves one flavour slower, so that the flop launches later.
# The move stays when the endpoint gains, the worst hold at FF keeps its
# margin or gets no worse, and the worst setup at SS keeps its margin or gets
# no worse. Only buffers of the core clock's lowest levels move (leaf and pad
# buffers), each of which clocks a few tens of flops.
proc launch_buffer {path_end} {
  # The path lists its pins from the endpoint back to the clock source; the
  # first pin from the source's side that is not on the clock network is the
  # launching flop's output
  set inst NULL
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![sta::is_clock $pin]} {
      if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq ""} {
        set inst NULL
      }
      break
    }
  }
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  set buffer [$driver getInst]
  if {![regexp {^core_clk_(leaf|pad)_[0-9]+$} [$buffer getName]]} {
    return ""
  }
  return $buffer
}

step repair_hold_launch {
  set insertion_bound [expr {max($insertion_limit, [lindex [latest_register] 0])}]
  set launch_moves 0
  for {set pass 1} {$pass <= 3 && [worst_hold] < $hold_margin} {incr pass} {
    set ends [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    set candidates [dict create]
    foreach path_end $ends {
      set buffer [launch_buffer $path_end]
      if {$buffer ne "" && ![dict exists $candidates $buffer]} {
        dict set candidates $buffer [get_full_name [[$path_end path] pin]]
      }
    }
    set moves 0
    dict for {buffer endpoint} $candidates {
      set master [$buffer getMaster]
      set index [expr {[lsearch -exact $vt_order [vt_of $master]] - 1}]
      if {$index < 0} {
        continue
      }
      set target [flavour $master [lindex $vt_order $index]]
      if {$target eq "NULL" || ![same_layout $master $target]} {
        continue
      }
      set end_before [get_property [get_pins $endpoint] slack_min]
      set hold_before [worst_hold]
      set setup_before [worst_slack -max -corner slow]
      $buffer swapMaster $target
      lassign [latest_register] insertion insertion_pin
      if {$insertion > $insertion_bound} {
        $buffer swapMaster $master
        puts [format "eco: launch clock %s kept %s for %s: insertion %.1f ps at %s" \
          [$buffer getName] [vt_of $master] $endpoint $insertion $insertion_pin]
        continue
      }
      set end_after [get_property [get_pins $endpoint] slack_min]
      set hold_after [worst_hold]
      set setup_after [worst_slack -max -corner slow]
      if {$end_after <= $end_before || ($hold_after < $hold_margin && $hold_after < $hold_before)
          || ($setup_after < $setup_margin && $setup_after < $setup_before)} {
        $buffer swapMaster $master
        puts [format "eco: launch clock %s kept %s for %s: endpoint %.1f to %.1f ps, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
          [$buffer getName] [vt_of $master] $endpoint $end_before $end_after $hold_before $hold_after $setup_before $setup_after]
      } else {
        incr moves
        dict incr swaps "[vt_of $master] to [vt_of $target]"
        puts [format "eco: launch clock %s %s to %s for %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
          [$buffer getName] [vt_of $master] [vt_of $target] $endpoint $hold_before $hold_after $setup_before $setup_after]
      }
    }
    incr launch_moves $moves
    puts [format "eco: launch clock pass %d, %d endpoints under margin, %d buffers tried, %d swaps, worst %.1f ps" \
      $pass [llength $ends] [dict size $candidates] $moves [worst_hold]]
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
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF after the repair" [worst_slack -max -corner slow] [worst_hold]]
