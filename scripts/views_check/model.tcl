# Every port's paths through the late and early models in the test top

source scripts/views_check/figures.tcl

set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
set mode $::env(MODE)
set kit $::env(KIT)
set top $::env(TOP)
set platform $::env(PLATFORM_DIR)
set failures {}

# The chip's way of loading the pair: the late model for the maximum and the
# early one for the minimum
utl::teeStringBegin
set status [catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $views/$top.lef
  read_liberty -max $views/${top}_${mode}_${kit}_late.lib
  read_liberty -min $views/${top}_${mode}_${kit}_early.lib
  read_liberty $::env(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_[string toupper $kit]_nldm_220122.lib
  read_verilog $work/views_top.v
  link_design views_top
} message]
set said [utl::teeStringEnd]
if {$status} {
  lappend failures "liberty: $message"
}
foreach line [split $said \n] {
  if {[regexp {\[(WARNING|ERROR) } $line]} {
    lappend failures "liberty: $line"
  }
}

# Clocks, uncertainties, drivers and loads as the SDC view gives them, and
# each port's delay against the clock edges of the SDC view without its
# reference pin; the models' arcs already hold the block's derates
if {!$status} {
  set handle [open $views/${top}_$mode.sdc r]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^(set_units|create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load|set_case_analysis) } $line]} {
      eval $line
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
      regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
      regsub {^(set_\w+) \S+ } $line {\1 0 } line
      eval $line
    }
  }

  # Every input is also launched by every clock, so that an arc to another
  # clock than the port's own, such as a reset's, is timed within one cycle
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock -add_delay $port
      }
    }
  }

  write_figures $work/model_${mode}_$kit.txt

  # Clock tree paths as the timer takes them, which is the latency from the
  # clock edge at the test top's port to the block's pin plus the late
  # model's tree path at the pin's slew. OpenSTA reads both tree paths from
  # the library that it links, the late one.
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 3
  set said [sta::redirect_string_end]
  set clock ""
  set edge ""
  set trees {}
  set number {(-?[0-9]+\.[0-9]{3})}
  foreach line [split $said \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set edge ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge to]} {
      if {$to ne $edge} {
        lappend failures "tree: $clock $edge at the port reaches the block's pin as $to"
      }
    } elseif {[regexp "^ *$number +$number latency\$" $line -> early late] && $clock ne "" && $edge ne ""} {
      dict set trees $clock $edge [list $late $early]
    } elseif {[regexp {network latency (\S+)$} $line -> pin] && $clock ne ""} {
      set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
      if {$pin ne "u_block/$port"} {
        lappend failures "tree: the latency of $clock ends at $pin, not at u_block/$port"
      }
    } elseif {![regexp "^( *min +max| *$number +$number (source|internal clock) latency| +$number skew|-+|)\$" $line]} {
      lappend failures "tree: cannot read '$line' of report_clock_latency"
    }
  }
  set handle [open $work/model_tree_${mode}_$kit.txt w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach edge {rise fall} {
      if {![dict exists $trees $clock $edge]} {
        lappend failures "tree: report_clock_latency gives no latency of $clock $edge"
        continue
      }
      lassign [dict get $trees $clock $edge] late early
      puts $handle "tree_max $clock $edge $late"
      puts $handle "tree_min $clock $edge $early"
    }
  }
  close $handle

  set_load $::env(SECOND_LOAD) [all_outputs]
  write_output_figures $work/model_${mode}_${kit}_load.txt
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
