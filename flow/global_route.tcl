# Global routing with electrical and timing repair, and antennas

source flow/lib.tcl

load_stage $results/4_cts.odb $::env(FLOW_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Signals on M2 to M7. Clock nets above the leaves keep to M6 and M7, where
# the trunk's non-default rule and wire model put them.
set_routing_layers -signal M2-M7 -clock M6-M7
set_clock_wire_rc
set_wire_rc -signal -layer M3

# Keep a share of every layer free for detailed routing, more on the
# crowded low layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

# Core clock corridor. The router detoured the trunk where M6 over the right
# half of the strip was full of user buffer read data (core_clk_trunk_10_net
# 45 um long, 20 ps of tap spread at SS in the release 1.1 run). The trunk
# and tap nets are therefore routed first and alone, which puts them on their
# planned track, and their M6 guides keep a share of the layer from the other
# nets, which are routed next with the trunk hidden. The detailed router
# takes the trunk's guides from this first route.
if {$::env(TRUNK_CORRIDOR)} {
  set block [ord::get_db_block]
  set trunk_nets [lmap net [$block getNets] {expr {[regexp {^core_clk_(trunk|tap)_[0-9_]+_net$} [$net getName]] ? $net : [continue]}}]
  if {[llength $trunk_nets] == 0} {
    error "global route: no core clock trunk net"
  }
  set other_nets [lmap net [$block getNets] {expr {[$net isSpecial] || $net in $trunk_nets ? [continue] : $net}}]

  step route_trunk {
    foreach net $other_nets {
      $net setSpecial
    }
    global_route -congestion_iterations 50 -verbose
    foreach net $other_nets {
      $net clearSpecial
    }
  }

  set dbu [ord::microns_to_dbu 1.0]
  # Trunk and tap nets as globally routed, against the span of their pins
  set handle [open $reports/5_1_trunk.txt w]
  puts $handle [format "%-24s %10s %10s" net "span (um)" "guide (um)"]
  foreach net [lsort -dictionary [lmap net $trunk_nets {$net getName}]] {
    sta::redirect_string_begin
    report_wire_length -net $net -global_route
    set text [sta::redirect_string_end]
    if {![regexp {wire length: ([0-9.]+)um} $text -> length]} {
      error "global route: no route of $net"
    }
    set xs {}
    set ys {}
    foreach iterm [[$block findNet $net] getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    puts $handle [format "%-24s %10.1f %10.1f" $net $span $length]
  }
  close $handle

  # Tap balance on the trunk's global routes. The eight bins hold from 3 to 37
  # first-level cells, so a bin's last trunk stage drives one to four taps and
  # a tap three to ten cells, and the light taps ran up to 20 ps ahead of the
  # heavy ones at SS in the release 1.1 run. The last trunk buffer of each
  # early bin, and then each early tap, is moved to a slower threshold flavour
  # (LVT, then RVT), which keeps its footprint and wiring, as long as no tap
  # below it passes the latest tap at SS or FF.
  # The extraction rules give M6 and M7 their resistance at the minimum width
  # whatever the drawn width, while the estimate divides it by the trunk's
  # triple width, so the layers get three times their resistance here.
  proc tap_arrival {tap scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene [$tap getName]/Y
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      error "global route: no core_clk arrival at [$tap getName]/Y in the $scene scene"
    }
    return $late
  }

  proc tap_spread {taps scene} {
    set arrivals [lmap tap $taps {tap_arrival $tap $scene}]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
  }

  set db [ord::get_db]
  set taps [lmap inst [$block getInsts] {expr {[string match core_clk_tap_* [$inst getName]] ? $inst : [continue]}}]
  set tap_flavours {SL L R}
  if {$::env(TAP_BALANCE)} {
    step balance_taps {
      set_layer_rc -layer M6 -resistance [expr {3 * 1.18619e-2}] -capacitance 1.76146e-1
      set_layer_rc -layer M7 -resistance [expr {3 * 1.25311e-2}] -capacitance 1.47030e-1
      unset_timing_derate
      estimate_parasitics -global_routing
      set handle [open $reports/5_1_taps.txt w]
      foreach scene {slow fast} {
        lassign [tap_spread $taps $scene] earliest latest
        dict set latest_of $scene $latest
        puts $handle [format "before, %s: taps from %.1f to %.1f ps, spread %.1f ps" $scene $earliest $latest [expr {$latest - $earliest}]]
      }
      # A bin's last trunk buffer first, then its taps one by one
      set stages {}
      foreach tap $taps {
        dict lappend stages [[[[$tap findITerm A] getNet] getFirstOutput] getInst] $tap
      }
      set candidates {}
      dict for {stage below} $stages {
        lappend candidates [list [tcl::mathfunc::max {*}[lmap tap $below {tap_arrival $tap slow}]] $stage $below]
      }
      foreach tap $taps {
        lappend candidates [list [tap_arrival $tap slow] $tap [list $tap]]
      }
      # A tap may pass the latest by up to 1 ps here. The estimate follows the
      # extracted taps within about 1.5 ps, and with 0.3 ps four early taps
      # stayed 3 to 4 ps ahead, 5.3 ps of spread at SS once routed (trial E).
      set swaps 0
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate arrival inst below
        while 1 {
          set master [$inst getMaster]
          regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem flavour
          set index [lsearch -exact $tap_flavours $flavour]
          if {$index < 0 || $index == [llength $tap_flavours] - 1} {
            break
          }
          $inst swapMaster [$db findMaster $stem[lindex $tap_flavours [incr index]]]
          estimate_parasitics -global_routing
          set late 0
          foreach tap $below {
            foreach scene {slow fast} {
              if {[tap_arrival $tap $scene] > [dict get $latest_of $scene] + 1.0} {
                set late 1
              }
            }
          }
          if {$late} {
            $inst swapMaster $master
            estimate_parasitics -global_routing
            break
          }
          incr swaps
        }
      }
      foreach scene {slow fast} {
        lassign [tap_spread $taps $scene] earliest latest
        puts $handle [format "after %d swaps, %s: taps from %.1f to %.1f ps, spread %.1f ps" $swaps $scene $earliest $latest [expr {$latest - $earliest}]]
      }
      foreach tap [lsort -dictionary [lmap tap $taps {$tap getName}]] {
        set inst [$block findInst $tap]
        puts $handle [format "  %-18s %-24s SS %7.1f FF %7.1f" $tap [[$inst getMaster] getName] [tap_arrival $inst slow] [tap_arrival $inst fast]]
      }
      foreach stage [lsort -dictionary [lmap stage [dict keys $stages] {$stage getName}]] {
        puts $handle [format "  %-18s %-24s" $stage [[[$block findInst $stage] getMaster] getName]]
      }
      close $handle
      set_layer_rc -layer M6 -resistance 1.18619e-2 -capacitance 1.76146e-1
      set_layer_rc -layer M7 -resistance 1.25311e-2 -capacitance 1.47030e-1
      read_sdc $::env(FLOW_SDC)
      set_propagated_clock [all_clocks]

      # The main route replaces the trunk's routes, which these parasitics
      # came from (EST-0104 at the next global-route estimate otherwise)
      estimate_parasitics -placement
    }
  }

  set corridor 0
  foreach net $trunk_nets {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "M6"} {
        set box [$guide getBox]
        set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
          -layer M6 -adjustment $::env(CORRIDOR_ADJUSTMENT)
        incr corridor
      }
    }
  }
  puts "global route: [llength $trunk_nets] trunk and tap nets, $corridor corridor cells on M6"
}

proc route_all {} {
  global trunk_nets reports
  if {$::env(TRUNK_CORRIDOR)} {
    foreach net $trunk_nets {
      $net setSpecial
    }
  }
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
  if {$::env(TRUNK_CORRIDOR)} {
    foreach net $trunk_nets {
      $net clearSpecial
    }
  }
}

step global_route {
  route_all
}

# Buffers for long wires can land over the macro row, so they may move far.
# Slew and load keep a fifth in hand: the scan enable of the resampler's
# cloned gates met its limit here and read 0.37 ns against 0.32 after
# routing (third full pass).
step repair_after_global_route {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement -max_displacement {100 60}
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt
}

# Macro inputs are repaired to 23 ps of hold uncertainty, the clock's 8 ps
# and 15 ps more. Routing moved the sine macro's clock 10.7 ps later against
# its data flops than this stage estimated (third full pass), and the 50 ps
# hold of the macros leaves the paths no other slack.
# The registers behind the stream's ready input get the same. Their budget
# counts from the tree's mean arrival, and after routing the stream's ready
# flops read up to 10.5 ps less hold than this stage estimated (fifth full
# pass).
# Those of them with more than 100 ps of setup from the port get 38 ps, so
# that the repair delays their own branch. m_axis_tready also drives the skid
# buffer's enables, the block's latest port paths, and a delay where the two
# share cells costs those paths setup. In release 1.6's first routed build the
# short path into u_axis_out.m_axis_tvalid kept 2.3 ps of hold at FF behind a
# hold buffer at the port, with the skid enables at 6.3 ps of setup at SS.
# The scan chain heads behind scan_in[0] to scan_in[7] get 38 ps, 30 ps
# beyond sign-off's. In release 1.4 this stage repaired them to 23 ps and
# 5 ps of margin, and sign-off read 2.4 ps of hold at FF on four of them
# (scan_in[0], [1], [2] and [7] into u_tracker.u_loop, clocked 34 ps after
# the mean arrival): routing took about 18 ps, and the routed repair only
# swaps thresholds, which cannot slow their buffers further. Their setup is
# timed at the 5 ns of the shift budget, so the delay costs nothing.
proc input_registers {ports} {
  set registers {}
  foreach path_end [find_timing_paths -from $ports -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
    lappend registers [get_cells -of_objects [[$path_end path] pin]]
  }
  return $registers
}

proc hold_uncertainty {} {
  set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name=~fakeram*" *] -filter "name==clk"]
  set_clock_uncertainty -hold 23 $macro_clocks
  set ready_registers [input_registers [get_ports m_axis_tready]]
  set_clock_uncertainty -hold 23 [get_pins -of_objects $ready_registers -filter "name==CLK"]
  set short_ready {}
  foreach register $ready_registers {
    set path_end [lindex [find_timing_paths -from [get_ports m_axis_tready] -to $register -path_delay max] 0]
    if {$path_end ne "" && [get_property $path_end slack] > 100.0} {
      lappend short_ready $register
    }
  }
  if {![llength $short_ready]} {
    error "hold uncertainty: no register behind m_axis_tready with 100 ps of setup from it"
  }
  set_clock_uncertainty -hold 38 [get_pins -of_objects $short_ready -filter "name==CLK"]
  puts "hold uncertainty: [llength $short_ready] of [llength $ready_registers] registers behind m_axis_tready at 38 ps"
  set chain_heads [input_registers [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
  if {[llength $chain_heads] != 8} {
    error "hold uncertainty: [llength $chain_heads] scan chain heads behind scan_in\[0\] to scan_in\[7\], 8 expected"
  }
  set_clock_uncertainty -hold 38 [get_pins -of_objects $chain_heads -filter "name==CLK"]
}
hold_uncertainty

# Setup and hold on the global routes' parasitics: the clock stage leaves
# setup misses of about 50 ps and a few hold misses (runs/first_full_pass.rst).
# The port budgets count from the register nearest the tree's mean arrival,
# chosen when the constraints are read, so they are read again once the
# global routes' parasitics stand. Read at the start of this stage only, they
# left u_axis_out.skid_valid at least 20 ps of hold at FF from m_axis_tready
# in trial C (runs/clock_trunk_corridor.rst), where the same global routes
# read again after the estimate gave 8.2 ps and sign-off 2.1 ps once routed.
#
# The stage routes everything again first. Candidate B of release 1.3 stopped
# in the first move of this repair with GRT-0228 (a horizontal edge beside
# the NCO's sine macro at usage 65535, over a limit of 3300: its count had
# gone below zero) after the incremental session above; started from a full
# route, the same database passed.
step repair_timing_after_global_route {
  route_all
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  hold_uncertainty
  repair_timing -setup -setup_margin 0 -repair_tns 20 -skip_last_gasp
  repair_timing -hold -hold_margin 5
  detailed_placement -max_displacement {100 60}
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
}

# Timing repair resizes and swaps drivers after the electrical repair, so
# slew is repaired once more. In trial D a net of 106 loads (net16970, on a
# BUFx24) left this stage at 277 ps of slew at FF on the global routes and
# read 325 ps once routed, against the limit of 320 ps.
step repair_design_after_timing {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement -max_displacement {100 60}
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt
}

step repair_antennas {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_placement
  check_placement -verbose
}

save_stage 5_1_grt

# Global route figures at the slow corner
estimate_parasitics -global_routing
report_figures $reports/5_1_grt.txt
