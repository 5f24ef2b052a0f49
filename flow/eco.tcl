# Timing repair on the routed block, with the changed nets routed again

source flow/lib.tcl

load_stage $results/5_2_route.odb $::env(FLOW_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

# Nets that the repair changes are estimated from placement until they are
# routed, with the same wire model as the earlier stages
set_wire_rc -signal -resistance 0.030 -capacitance 0.195
set_wire_rc -clock -resistance 0.022 -capacitance 0.181

# Routed parasitics
proc read_extraction {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef

  # The timer keeps its own copy. The extracted network would otherwise be
  # saved with the database (1.16 million segments, 66 MB here).
  foreach net [[ord::get_db_block] getNets] {
    $net destroyParasitics
  }
}

step extract_parasitics {
  read_extraction $results/5_2_route.spef
}

# The resizer estimates each net that it changes from the source named
# here. Without it those nets would keep no wire at all until the final
# extraction. The nets it leaves alone keep their extracted parasitics.
est::set_parasitics_src placement
report_figures $reports/5_3_eco_before.txt

set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF" $setup_slack $hold_slack]

if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
  puts "eco: nothing to repair, the routed database goes through unchanged"
  file copy -force $results/5_2_route.odb $results/5_3_eco.odb
  file copy -force $reports/5_3_eco_before.txt $reports/5_3_eco.txt

  # A copy keeps its source's time, and a target older than its stamp would
  # run the stage again at every make
  file mtime $results/5_3_eco.odb [clock seconds]
} else {

  # Cells and connections before the repair. A threshold swap keeps the
  # cell's layout, so the master's name counts without its flavour.
  proc footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "" name
    return [list $name {*}[$inst getLocation] [$inst getOrient]]
  }

  proc connections {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
      dict set result [$net getName] [lsort $pins]
    }
    return $result
  }

  set places [dict create]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [footprint $inst]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
  set before [connections]
  set cells_before [llength [$block getInsts]]

  step global_route_start {
    global_route -start_incremental
  }

  # Moves that rebuild a net's tree from the global routes fail on the
  # guides of a routed database, which do not join every net's pins
  # (RSZ-0074), so the setup repair only sizes and swaps thresholds
  step repair_setup {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -skip_last_gasp \
      -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  }

  step repair_hold {
    repair_timing -hold -hold_margin $hold_margin
  }

  # Every unchanged cell is locked, so that only new and resized cells move
  # and every other wire stays valid
  step detailed_placement {
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $places $name] && [dict get $statuses $name] eq "PLACED" && [footprint $inst] eq [dict get $places $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
  }

  # Nets whose pins changed or moved lose their wires
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [footprint $inst] ne [dict get $places $name]} {
      dict set moved $name 1
    }
  }
  set changed 0
  dict for {name pins} [connections] {
    set touched [expr {![dict exists $before $name] || [dict get $before $name] ne $pins}]
    foreach pin $pins {
      if {$touched} {
        break
      }
      set touched [dict exists $moved [lindex $pin 0]]
    }
    if {$touched} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [dict size $moved] placed or moved, $changed nets to route"

  step global_route_end {
    global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
  }

  # The router assigns tracks to every net of the block here, as in the
  # route stage, so it needs that stage's time and memory, not those of the
  # few changed nets
  step detailed_route {
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  set violations 0
  if {[file exists $reports/5_3_eco_drc.rpt]} {
    set handle [open $reports/5_3_eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts "eco: $violations violations after detailed routing"
  check_antennas -report_file $reports/5_3_eco_antenna.rpt

  save_stage 5_3_eco

  step extract_repaired {
    read_extraction $results/5_3_eco.spef
  }
  report_figures $reports/5_3_eco.txt
  puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF after the repair" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
