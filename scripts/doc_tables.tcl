# Tables of the documents from the reports of one build folder

if {[llength $argv] != 3 || [lindex $argv 1] eq ""} {
  puts "usage: tclsh scripts/doc_tables.tcl REPORTS_DIR RUN_NAME RESULTS_DIR"
  exit 1
}
lassign $argv reports run results
set lef [file join $results pebble_ulfe.lef]

proc read_report {name} {
  set file [file join $::reports $name]
  if {![file readable $file]} {
    error "doc tables: cannot read $file"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  return $lines
}

# A table sits between two comment lines of its document, which stay, and
# everything between them is replaced
proc splice {document name text} {
  set handle [open $document]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set begin [lsearch -exact $lines ".. table $name, written by scripts/doc_tables.tcl"]
  set end [lsearch -exact $lines ".. end of table $name"]
  if {$begin < 0 || $end < $begin} {
    error "doc tables: no place for the table $name in $document"
  }
  set lines [concat [lrange $lines 0 $begin] [list ""] [split $text \n] [list ""] [lrange $lines $end end]]
  set handle [open $document w]
  puts $handle [join $lines \n]
  close $handle
  puts "doc tables: $name in $document"
}

proc digits {value} {
  set text [format %d $value]
  set sign [expr {[string index $text 0] eq "-" ? "-" : ""}]
  set text [string trimleft $text -]
  while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
  return $sign$text
}

# Paragraphs at 78 columns; lines that start with a space stay as they are
proc wrap {text} {
  set output {}
  foreach paragraph [split $text \n] {
    if {[string match " *" $paragraph] || $paragraph eq ""} {
      lappend output $paragraph
      continue
    }
    set line ""
    foreach word [split $paragraph " "] {
      if {$line ne "" && [string length "$line $word"] > 78} {
        lappend output $line
        set line $word
      } else {
        set line [expr {$line eq "" ? $word : "$line $word"}]
      }
    }
    lappend output $line
  }
  return [join $output \n]
}

proc number {value} {
  regsub {e([-+])0*(\d)} [format %.3g $value] {e\1\2} text
  return [string map {e+ e} $text]
}

proc rst_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {![llength $row]} {
      lappend text $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend text [string trimright [join $cells "  "]]
  }
  lappend text $rule
  return [join $text \n]
}

# Cells by unit
set rows {}
set added {}
foreach text [read_report unit_cells.txt] {
  if {[regexp {^(u_\w+|top)\s+(\d+)\s+(\d+)\s+([-+]\d+)$} $text -> unit before after change]} {
    lappend rows [list $unit $before $after $change]
  } elseif {[regexp {^from synthesis\s+(\d+)\s+(\d+)\s+([-+]\d+)$} $text -> before after change]} {
    set kept [list $before $after $change]
  } elseif {[regexp {^(clock tree|hold buffers|repair buffers|port buffers|tie cells)\s+(\d+)$} $text -> kind count]} {
    lappend added $kind $count
  } elseif {[regexp {^standard cells\s+(\d+)\s+(\d+)$} $text -> before after]} {
    set totals [list $before $after]  } elseif {[regexp {^macros\s+(\d+)$} $text -> macro_count]} {
  }
}
if {[llength $rows] < 15 || ![info exists kept] || ![info exists totals] || ![info exists macro_count] || [llength $added] != 10} {
  error "doc tables: unit_cells.txt is incomplete"
}
set table {}
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row unit before after change
  set name [expr {$unit eq "top" ? "top level" : "``$unit``"}]
  lappend table [list $name [digits $before] [digits $after] [digits $change]]
}
lassign $kept before after change
lappend table [list "cells from synthesis" [digits $before] [digits $after] [digits $change]]
foreach {kind count} $added {
  if {$count} {
    lappend table [list $kind "" [digits $count] ""]
  }
}
lassign $totals before after
lappend table [list "standard cells" [digits $before] [digits $after] ""]
lappend table [list "macros" $macro_count $macro_count ""]
splice doc/specification.rst "cells by unit" [join [list \
  [wrap "The counts come from $run (\`\`make unit-cells\`\`)."] "" \
  [rst_table {unit synthesis routed change} $table]] \n]

# Synchronizer failure rates
set groups {}
set order {}
foreach text [read_report mtbf.txt] {
  if {![regexp {^(\S+\.stage\[0\])\s+(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.e+-]+)\s+([\d.e+-]+)$} $text -> name clock frequency slack lambda rate]} {
    if {[regexp {^(\d+) synchronized bits, total failure rate (\S+) per second, MTBF (\S+) years$} $text -> bits total mtbf]} {
      set summary [list $bits $total $mtbf]
    } elseif {[regexp {^u_} $text]} {
      error "doc tables: cannot read the line '$text' of mtbf.txt"
    }
    continue
  }
  switch -regexp -matchvar match -- $name {
    {^u_input_sched\.g_write_sync\[(\d+)\]} {set label "lane [expr {[lindex $match 1] / 4}] FIFO write pointer"}
    {^u_lane(\d)\.g_read_sync} {set label "lane [lindex $match 1] FIFO read pointer"}
    {^u_lane_control\.g_lane\[(\d)\]\.u_toggle_sync} {set label "lane [lindex $match 1] ``word_toggle``"}
    {^u_lane_control\.g_lane\[(\d)\]\.u_lock_sync} {set label "lane [lindex $match 1] ``lane_locked``"}
    {^u_lane_control\.g_lane\[(\d)\]\.u_ack_sync} {set label "lane [lindex $match 1] ``lane_reset_ack``"}
    {^u_lane(\d)\.u_reset_request} {set label "lane [lindex $match 1] ``lane_reset_req``"}
    {^u_lane(\d)\.u_start_reset} {set label "lane [lindex $match 1] start reset"}
    {^u_reg_bridge\.u_req_sync} {set label "register request"}
    {^u_core_reset\.} {set label "``core_rst_n`` to the core"}
    {^u_reg_bridge\.u_ack_sync} {set label "register acknowledge"}
    {^u_reg_bridge\.u_irq_sync} {set label "``reg_irq``"}
    {^u_reg_bridge\.u_reg_reset} {set label "``reg_rst_n``"}
    {^u_reg_bridge\.u_core_reset_seen} {set label "``core_rst_n`` to the ``reg_clk`` side"}
    default {error "doc tables: no synchronizer is known as $name"}
  }
  if {![dict exists $groups $label]} {
    lappend order $label
    dict set groups $label [dict create clock $clock frequency $frequency lambda 0.0 bits 0 slack 1e9 rate 0.0]
  }
  dict set groups $label lambda [expr {[dict get $groups $label lambda] + $lambda}]
  dict set groups $label bits [expr {[dict get $groups $label bits] + 1}]
  dict set groups $label slack [expr {min([dict get $groups $label slack], $slack)}]
  dict set groups $label rate [expr {[dict get $groups $label rate] + $rate}]
  if {![info exists worst] || $rate > [lindex $worst 5]} {
    set worst [list $name $label $clock $frequency $slack $rate $lambda]
  }
}
if {![info exists summary] || ![llength $order]} {
  error "doc tables: mtbf.txt has no table or no total"
}
set counted 0
foreach label $order {
  incr counted [dict get $groups $label bits]
}
if {$counted != [lindex $summary 0]} {
  error "doc tables: mtbf.txt lists $counted first stages and counts [lindex $summary 0]"
}
# Kinds in the order of the report, lanes in order within a kind
set kinds {}
foreach label $order {
  set kind [regsub {^lane \d } $label {}]
  if {$kind ni $kinds} {
    lappend kinds $kind
  }
}
set sorted {}
foreach kind $kinds {
  foreach label [lsort $order] {
    if {[regsub {^lane \d } $label {}] eq $kind} {
      lappend sorted $label
    }
  }
}
set table {}
foreach label $sorted {
  dict with groups $label {
    lappend table [list $label "``$clock``" [format %.6g $frequency] [format %.2f [expr {$lambda / 1e6}]] \
      $bits [format %.1f $slack] [number $rate]]
  }
}
lassign $summary bits total mtbf
lassign $worst name label clock frequency slack rate lambda
set base [expr {$frequency * 1e6 * $lambda * 20e-12}]
set year [expr {365.25 * 86400}]
set verdict [expr {$mtbf > 1000 ? "meets" : "misses"}]
set example [format "%s /s x %s /s x 20e-12 s x exp(-%.1f / 15)" \
  [regsub {e\+?0*} [format %.4g [expr {$frequency * 1e6}]] e] [regsub {e\+?0*} [format %.5g $lambda] e] $slack]
splice doc/specification.rst "synchronizer failure rates" [join [list \
  [wrap "The figures come from $run (\`\`make mtbf\`\`, which writes \`\`reports/mtbf.txt\`\`). The input rate is that of the whole synchronizer, \`\`t - k\`\` is that of its worst bit, and the failure rate is the sum over its bits."] "" \
  [rst_table {synchronizer into "f_c (MHz)" "input (M/s)" bits "t - k (ps)" "rate (1/s)"} $table] "" \
  [wrap "The $bits bits in [llength $order] synchronizers fail [number $total] times per second together, an MTBF of [number $mtbf] years, which $verdict the specification's 1,000 years."] "" \
  [wrap "For example, the worst bit is \`\`$name\`\`, the first stage of the $label synchronizer. It sees [format %.2f [expr {$lambda / 1e6}]] M changes per second, samples them on \`\`$clock\`\` at [format %.6g $frequency] MHz and keeps \`\`t - k = [format %.1f $slack] ps\`\`. Its rate is"] "" \
  ".. code-block:: text" "" \
  "    $example" \
  "      = [number $base] /s x [number [expr {exp(-$slack / 15.0)}]]" \
  "      = [number $rate] /s" "" \
  [wrap "which alone gives an MTBF of [number [expr {1.0 / $rate / $year}]] years."] \
  ] \n]

# Lane offsets at every corner
set table {}
set misses {}
foreach corner {slow typical fast} {
  set verdict ""
  set count 0
  foreach text [read_report lane_offsets_$corner.txt] {
    if {[regexp {^(\d)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([-+][\d.]+)\s+(\S+) (rise|fall)$} $text -> lane tree capture skew offset bit edge]} {
      lappend table [list [dict get {slow SS typical TT fast FF} $corner] $lane $tree $capture $skew $offset "``$bit`` $edge"]
      incr count
    } elseif {[regexp {^\s+MISS: (.*)$} $text -> miss]} {
      lappend misses "the $miss at [dict get {slow SS typical TT fast FF} $corner]"
    } else {
      regexp {^(PASS|FAIL)} $text -> verdict
    }
  }
  if {$count != 4 || $verdict eq ""} {
    error "doc tables: lane_offsets_$corner.txt is incomplete"
  }
}
set result [expr {[llength $misses] ? "The check fails on [join $misses {, and on }]." : "Every lane meets its limits at every corner."}]
splice doc/integration.rst "lane offsets" [join [list \
  [wrap "The figures come from $run (\`\`make lane-offsets\`\`). $result"] "" \
  [rst_table {corner lane "insertion (ps)" "at capture (ps)" "skew (ps)" "worst offset (ps)" "worst bit"} $table]] \n]

# Clock insertion at every corner, earliest and latest clock pin
set insertion {}
set plain {}
foreach corner {slow typical fast} {
  set clock ""
  foreach text [read_report clock_$corner.txt] {
    if {[regexp {^(core_clk|reg_clk): (\d+) clock pins} $text -> clock pins]} {
      dict set insertion $clock pins $pins
    } elseif {$clock ne "" && [regexp {^\s+derated latest ([\d.]+) ps, earliest ([\d.]+) ps} $text -> latest earliest]} {
      dict set insertion $clock $corner [dict create latest $latest earliest $earliest]
    } elseif {$clock eq "core_clk" && [regexp {^\s+insertion ([\d.]+) ps at} $text -> latest]} {
      dict set plain $corner insertion $latest
    } elseif {$clock eq "core_clk" && [regexp {^\s+skew\s+([\d.]+) ps} $text -> skew]} {
      dict set plain $corner skew $skew
    }
  }
  set lane ""
  foreach text [read_report lane_offsets_$corner.txt] {
    regexp {^lane (\d) \(rx_fclk} $text -> lane
    if {[regexp {^\s+lane insertion ([\d.]+) ps over (\d+) clock pins, at \S+ earliest ([\d.]+) ps} $text -> latest pins earliest]} {
      dict set insertion rx_fclk$lane pins $pins
      dict set insertion rx_fclk$lane $corner [dict create latest $latest earliest $earliest]
    }
  }
}
set table {}
foreach clock {core_clk reg_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3} {
  set row [list "``$clock``"]
  if {![dict exists $insertion $clock pins]} {
    error "doc tables: no insertion of $clock"
  }
  lappend row [digits [dict get $insertion $clock pins]]
  foreach corner {slow typical fast} {
    foreach key {earliest latest} {
      if {![dict exists $insertion $clock $corner $key]} {
        error "doc tables: no $key arrival of $clock at the $corner corner"
      }
      lappend row [dict get $insertion $clock $corner $key]
    }
  }
  lappend table $row
}
foreach corner {slow typical fast} {
  if {![dict exists $plain $corner insertion] || ![dict exists $plain $corner skew]} {
    error "doc tables: no insertion or skew of core_clk without derates at the $corner corner"
  }
}
splice doc/integration.rst "clock insertion" [join [list \
  [wrap "The figures come from $run (\`\`make clock-report\`\` and \`\`make lane-offsets\`\`), in ps."] "" \
  [rst_table {clock "clock pins" "SS earliest" "SS latest" "TT earliest" "TT latest" "FF earliest" "FF latest"} $table] "" \
  [wrap "Without the derates, as the specification's limits are judged, \`\`core_clk\`\` reaches [dict get $plain slow insertion] ps at SS with a skew of [dict get $plain slow skew] ps ([dict get $plain typical insertion] and [dict get $plain typical skew] ps at TT, [dict get $plain fast insertion] and [dict get $plain fast skew] ps at FF)."]] \n]

# Signal pins of the abstract by edge and layer
if {![file readable $lef]} {
  error "doc tables: cannot read $lef"
}
set handle [open $lef]
set lines [split [read $handle] \n]
close $handle
set pins {}
set pin ""
foreach text $lines {
  if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> width height]} {
  } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $text -> pin]} {
    set use SIGNAL
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $text -> use]} {
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $text -> layer]} {
  } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text -> x0 y0 x1 y1]} {
    if {[dict exists $pins $pin]} {
      error "doc tables: pin $pin of $lef has more than one shape"
    }
    dict set pins $pin [list $layer $x0 $y0 $x1 $y1]
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $text -> name] && $name eq $pin} {
    set pin ""
  }
}
if {![info exists width] || [dict size $pins] == 0} {
  error "doc tables: $lef has no outline or no signal pin"
}
set edges {}
set shapes {}
dict for {pin shape} $pins {
  lassign $shape layer x0 y0 x1 y1
  if {$x0 == 0} {
    set edge west
    set position [expr {($y0 + $y1) / 2.0}]
  } elseif {$x1 == $width} {
    set edge east
    set position [expr {($y0 + $y1) / 2.0}]
  } elseif {$y0 == 0} {
    set edge south
    set position [expr {($x0 + $x1) / 2.0}]
  } elseif {$y1 == $height} {
    set edge north
    set position [expr {($x0 + $x1) / 2.0}]
  } else {
    error "doc tables: pin $pin of $lef is not at the edge"
  }
  dict lappend edges "$edge $layer" [list $pin $position]
  set across [expr {$edge in {west east} ? $y1 - $y0 : $x1 - $x0}]
  set along [expr {$edge in {west east} ? $x1 - $x0 : $y1 - $y0}]
  dict set shapes [format "%.3f um wide and %.3f um long" $across $along] 1
}

# Bus bits in a row as one range
proc bus_ranges {names} {
  set buses {}
  set order {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      if {$base ni $order} {
        lappend order $base
      }
      dict lappend buses $base $bit
    } else {
      lappend order $name
    }
  }
  set text {}
  foreach name $order {
    if {[dict exists $buses $name]} {
      set bits [lsort -integer [dict get $buses $name]]
      if {[lindex $bits end] - [lindex $bits 0] + 1 == [llength $bits]} {
        lappend text "``$name\[[lindex $bits end]:[lindex $bits 0]\]``"
      } else {
        lappend text "``$name\[[join $bits ,]\]``"
      }
    } else {
      lappend text "``$name``"
    }
  }
  return [join $text ", "]
}

set rows {}
foreach edge {west south north east} {
  foreach key [lsort [dict keys $edges "$edge *"]] {
    set layer [lindex $key 1]
    set sorted [lsort -real -index 1 [dict get $edges $key]]
    set names [lsort -dictionary [lmap item $sorted {lindex $item 0}]]
    set span [format "%s %.3f to %.3f" [expr {$edge in {west east} ? "y" : "x"}] \
      [lindex $sorted 0 1] [lindex $sorted end 1]]
    lappend rows "   * - $edge" "     - $layer" "     - [llength $sorted]" "     - [bus_ranges $names]" "     - $span"
  }
}
set count [dict size $pins]
set sizes [join [dict keys $shapes] ", or "]
splice doc/integration.rst "pins" [join [list \
  [wrap "The table comes from the LEF abstract of $run (\`\`make doc-tables\`\`). Its $count signal pins are each a single rectangle, $sizes, and the span gives the first and last pin centre of an edge from the block's west or south edge."] "" \
  ".. list-table::" "   :header-rows: 1" "   :widths: 10 8 8 50 24" "" \
  "   * - edge" "     - layer" "     - pins" "     - names" "     - span (um)" \
  {*}$rows] \n]

# Scan chains by clock
set chains [file join $results scan_chains.txt]
if {![file readable $chains]} {
  error "doc tables: cannot read $chains"
}
set handle [open $chains]
set lengths {}
foreach text [split [read -nonewline $handle] \n] {
  if {![regexp {^(\d+)\s+\S+$} $text -> chain]} {
    error "doc tables: cannot read the line '$text' of $chains"
  }
  dict incr lengths $chain
}
close $handle
if {[lsort -integer [dict keys $lengths]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12}} {
  error "doc tables: $chains does not hold chains 0 to 12"
}
set groups {
  {0 7 "``core_clk``" "rising edge"}
  {8 11 "``rx_fclk0`` to ``rx_fclk3``" "falling edge"}
  {12 12 "``reg_clk``" "rising edge"}
}
set table {}
set total 0
set longest 0
foreach group $groups {
  lassign $group first last clock edge
  set start $first
  for {set chain $first} {$chain <= $last} {incr chain} {
    set length [dict get $lengths $chain]
    incr total $length
    set longest [expr {max($longest, $length)}]
    if {$chain == $last || [dict get $lengths [expr {$chain + 1}]] != $length} {
      set name [expr {$start == $chain ? $chain : "$start to $chain"}]
      lappend table [list $name $clock [digits $length] $edge]
      set start [expr {$chain + 1}]
    }
  }
}
splice doc/integration.rst "scan chains" [join [list \
  [wrap "The lengths come from the scan chain file of $run (\`\`scan_chains.txt\`\`, [digits $total] flops)."] "" \
  [rst_table {chains clock flops "``scan_in`` taken"} $table] "" \
  [wrap "A load takes [digits $longest] shifts, [format %.1f [expr {$longest / 100.0}]] us at 100 MHz, set by the longest chain, and the shorter chains take leading filler bits."]] \n]
