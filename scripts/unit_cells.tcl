# Standard cells by unit, at synthesis and on a placed or routed database

source flow/lib.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$results/1_synth.v"}]
set units_report [expr {[info exists ::env(UNITS)] ? $::env(UNITS) : "$reports/synth_units.txt"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "$reports/unit_cells.txt"}]
foreach file [list $odb $netlist $units_report] {
  if {![file readable $file]} {
    puts "unit cells: cannot read $file"
    exit 1
  }
}

proc count_of {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

# Synthesis counts per unit, macros included
set unit_count {}
set unit_macros {}
set handle [open $units_report]
set unit ""
while {[gets $handle text] >= 0} {
  if {[regexp {^=== (\S+) ===$} $text -> module]} {
    set unit [expr {[regexp {\.(u_\w+)$} $module -> instance] ? $instance : ($module eq "design hierarchy" ? "" : "top")}]
    continue
  }
  if {$unit eq ""} {
    continue
  }
  if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $text -> count] && ![dict exists $unit_count $unit]} {
    dict set unit_count $unit $count
  } elseif {[regexp {^\s+(\d+)\s+-\s+fakeram} $text -> count]} {
    dict incr unit_macros $unit $count
  }
}
close $handle
if {![dict exists $unit_count top] || [dict size $unit_count] < 2} {
  puts "unit cells: no unit counts in $units_report"
  exit 1
}
set units [lsort [lsearch -all -inline -not -exact [dict keys $unit_count] top]]

# Synthesized netlist: named cells carry their unit, unnamed ones a number
set synth_named {}
set synth_master {}
set numbers {}
set handle [open $netlist]
while {[gets $handle text] >= 0} {
  if {![regexp {^\s+(\S+_ASAP7_75t_\S+)\s+(\S+)\s+\($} $text -> master name]} {
    continue
  }
  set name [string map {\\ {}} $name]
  dict set synth_master $name [regsub {_ASAP7_75t_\w+$} $master {}]
  if {[regexp {^_(\d+)_$} $name -> number]} {
    lappend numbers [scan $number %d]
  } else {
    dict set synth_named $name 1
  }
}
close $handle
set numbers [lsort -integer $numbers]
set first [lindex $numbers 0]
set last [lindex $numbers end]
if {![llength $numbers] || $last - $first + 1 != [llength $numbers]} {
  puts "unit cells: the unnamed cells of $netlist are not numbered without gaps"
  exit 1
}

# Yosys writes the unnamed cells sorted by their internal names: the top's
# own cells, then the cells that the flattened netlist gained, then each unit
# in the order of its instance name. Each unit therefore holds one range of
# numbers, as long as its cell count less its macros and named cells.
set named_count {}
dict for {name value} $synth_named {
  set prefix [lindex [split $name .] 0]
  dict incr named_count [expr {$prefix in $units ? $prefix : "top"}]
}
set unit_size {}
set sum 0
foreach unit $units {
  set size [expr {[dict get $unit_count $unit] - [count_of $unit_macros $unit] - [count_of $named_count $unit]}]
  dict set unit_size $unit $size
  incr sum $size
}
set start [expr {$last + 1 - $sum}]
if {$start < $first} {
  puts "unit cells: the units hold $sum unnamed cells, the netlist [llength $numbers]"
  exit 1
}
set ranges {}
foreach unit $units {
  set end [expr {$start + [dict get $unit_size $unit] - 1}]
  lappend ranges $unit $start $end
  set start [expr {$end + 1}]
}
proc unit_of_number {number} {
  foreach {unit low high} $::ranges {
    if {$number >= $low && $number <= $high} {
      return $unit
    }
  }
  return top
}

read_db $odb
set block [ord::get_db_block]

# Clock network: from the clock ports through buffers, inverters and gates
set clock_cells {}
set nets {}
foreach port {core_clk reg_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "unit cells: no clock port $port"
    exit 1
  }
  lappend nets [$bterm getNet]
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $clock_cells [$inst getName]] || ![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend nets [$pin getNet]
      }
    }
  }
}

# Every standard cell of the database by where it came from
set routed {}
set parts {}
set added {}
set macro_count 0
set physical 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    incr physical
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  dict unset synth_master $name
  if {[regexp {^_(\d+)_$} $name -> number] && [scan $number %d] >= $first && [scan $number %d] <= $last} {
    dict incr routed [unit_of_number [scan $number %d]]
  } elseif {[dict exists $synth_named $name]} {
    set path [split $name .]
    set prefix [lindex $path 0]
    dict incr routed [expr {$prefix in $units ? $prefix : "top"}]
    if {$prefix eq "u_tracker"} {
      set part [expr {[string match u_* [lindex $path 1]] ? "u_tracker.[lindex $path 1]" : "u_tracker"}]
      dict incr parts $part
    }
  } elseif {[dict exists $clock_cells [$inst getName]]} {
    dict incr added clock
  } elseif {[regexp {^hold\d+$} $name]} {
    dict incr added hold
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    dict incr added port
  } elseif {[regexp {^TIE} $master]} {
    dict incr added tie
  } elseif {[regexp {^(BUF|INV)} $master] || [regexp {^(place|rebuffer|wire|load_slew|clone|split|max_cap|max_length)\d*$} $name]} {
    dict incr added repair
  } else {
    puts "unit cells: [$inst getName] ($master) is neither in the synthesized netlist nor a known kind of added cell"
    exit 1
  }
}

# Hold buffers by the pins that their strings end at
set hold_ends {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  set pins {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^hold\d+$} [[$iterm getInst] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        dict set pins [[$iterm getMTerm] getName] 1
      }
    }
  }
  dict incr hold_ends [expr {[dict keys $pins] eq "SI" ? "scan inputs (SI)" : "other inputs"}]
}

set handle [open $output w]
proc line {text} {
  puts $::handle $text
  puts $text
}
line "Standard cells by unit, [file tail $netlist] and [file tail $odb]"
line ""
line [format "%-20s %10s %10s %8s" unit synthesis layout change]
set synth_total 0
set routed_total 0
foreach unit [concat $units top] {
  set before [expr {[dict get $unit_count $unit] - [count_of $unit_macros $unit]}]
  if {$unit eq "top"} {
    # the top also takes the cells that the flattened netlist gained
    set before [expr {[llength $numbers] + [dict size $synth_named] - $synth_total}]
  }
  set after [count_of $routed $unit]
  incr synth_total $before
  incr routed_total $after
  line [format "%-20s %10d %10d %+8d" $unit $before $after [expr {$after - $before}]]
}
line [format "%-20s %10d %10d %+8d" "from synthesis" $synth_total $routed_total [expr {$routed_total - $synth_total}]]
set labels {clock "clock tree" hold "hold buffers" repair "repair buffers" port "port buffers" tie "tie cells"}
foreach {kind label} $labels {
  set count [count_of $added $kind]
  incr routed_total $count
  line [format "%-20s %10s %10d" $label "" $count]
}
line [format "%-20s %10d %10d" "standard cells" $synth_total $routed_total]
line [format "%-20s %10s %10d" "macros" "" $macro_count]
line [format "%-20s %10s %10d" "fill, decap, taps" "" $physical]
line ""
line "Synthesized cells that the database no longer holds, by cell"
set removed {}
dict for {name master} $synth_master {
  dict incr removed $master
}
foreach master [lsort [dict keys $removed]] {
  line [format "  %-28s %8d" $master [dict get $removed $master]]
}
line ""
line "Hold buffers by the pins they lead to"
foreach kind [lsort [dict keys $hold_ends]] {
  line [format "  %-28s %8d" $kind [dict get $hold_ends $kind]]
}
line ""
line "Registers and gates of the tracker by part (named cells only)"
foreach part [lsort [dict keys $parts]] {
  line [format "  %-28s %8d" $part [dict get $parts $part]]
}
line ""
line "Unnamed cells by synthesis number"
line [format "  %-18s %8d to %8d" top $first [expr {[lindex $ranges 1] - 1}]]
foreach {unit low high} $ranges {
  line [format "  %-18s %8d to %8d" $unit $low $high]
}
close $handle
