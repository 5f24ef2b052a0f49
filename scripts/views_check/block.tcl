# The block's own timing from its netlist, SPEF and SDC views at one corner

source flow/lib.tcl
source scripts/views_check/figures.tcl

set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
set mode $::env(MODE)
set kit $::env(KIT)
set failures {}

read_physical
foreach file [liberty_files [string toupper $kit]] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# The netlist, the SPEF and the SDC each read without a warning
foreach {view command} [list \
    netlist "read_verilog $views/$top.v; link_design $top" \
    spef "read_spef $views/${top}_$kit.spef" \
    sdc "read_sdc $views/${top}_$mode.sdc"] {
  utl::teeStringBegin
  set status [catch $command message]
  set said [utl::teeStringEnd]
  if {$status} {
    puts "FAIL $view: $message"
    exit 1
  }
  foreach line [split $said \n] {
    if {[regexp {\[(WARNING|ERROR) } $line]} {
      lappend failures "$view: $line"
    }
  }
}

# Every port and endpoint constrained
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -generated_clocks
set said [string trim [utl::teeStringEnd]]
if {$said ne ""} {
  foreach line [lrange [split $said \n] 0 9] {
    lappend failures "check_setup: $line"
  }
}

write_figures $work/block_${mode}_$kit.txt

# Clock arrival over every register and macro clock pin, latest and
# earliest for each edge at the clock port, less the edge time. The SDC's
# driver on the clock port is part of it, as it is of the model session's
# latency.
set handle [open $work/block_tree_${mode}_$kit.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  foreach edge {rise fall} {
    set shift [expr {$edge eq "fall" ? [get_property $clock period] / 2.0 : 0.0}]
    set latest ""
    set earliest ""
    foreach pin $pins {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {[string is double -strict $late] && abs($late) < 1e6} {
        set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
      }
      if {[string is double -strict $early] && abs($early) < 1e6} {
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
      }
    }
    if {$latest eq "" || $earliest eq ""} {
      lappend failures "tree: no arrival of $name $edge at a clock pin"
      continue
    }
    puts $handle [format "tree_max %s %s %.3f" $name $edge [expr {$latest - $shift}]]
    puts $handle [format "tree_min %s %s %.3f" $name $edge [expr {$earliest - $shift}]]
  }
}
close $handle

# Outputs again at the second load. OpenSTA keeps a port net's first
# reduction when the load changes, so the output nets' parasitics are read
# again.
set_load $::env(SECOND_LOAD) [all_outputs]
exec python3 flow/spef_outputs.py $views/${top}_$kit.spef $work/outputs_${mode}_$kit.spef
read_spef $work/outputs_${mode}_$kit.spef
write_output_figures $work/block_${mode}_${kit}_load.txt

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
