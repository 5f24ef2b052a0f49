# Shared procedures of the OpenROAD stages

set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set macros $::env(MACROS)
set vt_list $::env(VT_LIST)
set top $::env(TOP)

# The kit's liberty has timing groups on output pins, which OpenSTA skips, and
# its fast XNOR and half-adder views split arcs that the slow ones don't
suppress_message STA 1212
suppress_message STA 1111

set cell_groups {AO_*_nldm_211120 INVBUF_*_nldm_220122 OA_*_nldm_211120 SIMPLE_*_nldm_211120 SEQ_*_nldm_220123}

proc liberty_files {corner} {
  global lib_dir vt_list cell_groups
  set files {}
  foreach vt $vt_list {
    foreach group $cell_groups {
      set pattern [string map [list * ${vt}VT_$corner] $group]
      lappend files $lib_dir/asap7sc7p5t_${pattern}.lib
    }
  }
  return $files
}

proc read_physical {} {
  global platform macros vt_list
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# Slow and fast corners; the macros have one typical view, which the
# constraints derate
proc read_timing {} {
  global platform macros
  define_corners slow fast
  foreach {corner kit} {slow SS fast FF} {
    foreach file [liberty_files $kit] {
      read_liberty -corner $corner $file
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

proc set_dont_use_cells {} {
  foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc load_stage {odb sdc} {
  read_db $odb
  read_timing
  read_sdc $sdc
  set_parasitics
  set_dont_use_cells
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
}

# Runs one step of a stage and logs its duration
proc step {name body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "step %s: %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Worst and total setup slack at the slow corner and worst hold slack at the
# fast corner, per clock, into a report file
proc report_figures {file} {
  set handle [open $file w]
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set line [format "%-10s" $clock]
    foreach {delay corner} {max slow min fast} {
      set worst ""
      set total 0.0
      foreach path [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -corner $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      if {$worst eq ""} {
        append line "  $kind: no path"
      } else {
        append line [format "  %s WNS %8.1f ps TNS %11.1f ps" $kind $worst $total]
      }
    }
    puts $handle $line
  }
  close $handle
}

# A port by its bus name, as synthesis with bus ports writes it (scan_out[0]),
# or by the escaped name of a split bus (scan_out\[0\])
proc find_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

# Flops whose D a net reaches, through at most the given number of gates
proc flops_behind {net depth} {
  set flops {}
  foreach load [$net getITerms] {
    set pin [[$load getMTerm] getName]
    set cell [$load getInst]
    if {![$load isInputSignal] || $pin in {SI SE CLK}} {
      continue
    }
    if {$pin eq "D"} {
      lappend flops $cell
    } elseif {$depth > 0} {
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_behind [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Synchronizer stage pairs: each first stage (stage[0] of a synchronizer or
# reset synchronizer cell) with the flop that its output reaches directly or
# through the inverter and the synchronous reset of the stage
proc synchronizer_pairs {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match {*.stage\[0\]} $name] || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    set second [flops_behind [[$inst findITerm QN] getNet] 2]
    if {[llength $second] != 1} {
      error "synchronizer_pairs: [llength $second] second stages after [$inst getName]"
    }
    lappend pairs [list $inst [lindex $second 0]]
  }
  return $pairs
}
