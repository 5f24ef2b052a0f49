# The compared paths through the Liberty view in the test top

source scripts/views_check/figures.tcl

set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
set mode $::env(MODE)
set kit $::env(KIT)
set top $::env(TOP)
set platform $::env(PLATFORM_DIR)
set failures {}

utl::teeStringBegin
set status [catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $views/$top.lef
  read_liberty $views/${top}_${mode}_$kit.lib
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

# Clocks, drivers and loads as the SDC view gives them; the model's arcs
# already hold the block's derates
if {!$status} {
  set handle [open $views/${top}_$mode.sdc r]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^(set_units|create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load) } $line]} {
      eval $line
    }
  }
  foreach {port clock direction} [dict get $compared $mode] {
    if {$direction eq "input"} {
      set_input_delay -clock $clock 0 [get_ports $port]
    } else {
      set_output_delay -clock $clock 0 [get_ports $port]
    }
  }
  write_figures $mode $work/model_${mode}_$kit.txt
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
