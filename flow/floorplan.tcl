# Floorplan: strip, macro row along the north edge, pins, taps

source flow/lib.tcl

read_physical
read_timing
read_verilog $results/1_synth.v
link_design $top
source flow/scan_swap.tcl

# Measured areas, for the report. The outline itself is frozen with the RTL.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row 0.27
set site 0.054
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macro row, west to east: history, eight user buffers, the stream window, the
# sine table, eight user buffers, four pilot memories. Pairs stand back to
# back (R0 then MY), so that their pins face the channels between pairs.
proc macro_by {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set history [macro_by fakeram7_64x256 u_pfb.*]
set buffers [macro_by fakeram7_256x32 u_ubuf.*]
set sine [macro_by fakeram7_256x32 u_nco.*]
set pilots [macro_by fakeram_256x64 u_tracker.*]
if {[llength $history] != 1 || [llength $buffers] != 16 || [llength $sine] != 1 || [llength $pilots] != 4} {
  error "macro row: found [llength $history] history, [llength $buffers] user buffer, [llength $sine] sine and [llength $pilots] pilot macros"
}

set channel $::env(CHANNEL_WIDTH)
set west [list $history MY channel \
  [lindex $buffers 0] R0 [lindex $buffers 1] MY channel \
  [lindex $buffers 2] R0 [lindex $buffers 3] MY channel \
  [lindex $buffers 4] R0 [lindex $buffers 5] MY channel \
  [lindex $buffers 6] R0 [lindex $buffers 7] MY]
set east [list $sine R0 [lindex $buffers 8] MY channel \
  [lindex $buffers 9] R0 [lindex $buffers 10] MY channel \
  [lindex $buffers 11] R0 [lindex $buffers 12] MY channel \
  [lindex $buffers 13] R0 [lindex $buffers 14] MY channel \
  [lindex $buffers 15] R0 [lindex $pilots 0] MY channel \
  [lindex $pilots 1] R0 [lindex $pilots 2] MY channel \
  [lindex $pilots 3] R0]

# Items alternate name and orientation; a channel is one word
proc place_row {items x channel top} {
  while {[llength $items]} {
    set name [lindex $items 0]
    if {$name eq "channel"} {
      set x [expr {$x + $channel}]
      set items [lrange $items 1 end]
      continue
    }
    set orient [lindex $items 1]
    set items [lrange $items 2 end]
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    set height [ord::dbu_to_microns [$master getHeight]]
    set bottom [expr {$::core_bottom + 0.27 * floor(($top - $height - $::core_bottom) / 0.27)}]
    place_macro -macro_name $name -location [list $x $bottom] -orientation $orient
    set x [expr {$x + [ord::dbu_to_microns [$master getWidth]]}]
  }
  return $x
}

proc row_width {items channel} {
  set width 0.0
  while {[llength $items]} {
    set name [lindex $items 0]
    if {$name eq "channel"} {
      set width [expr {$width + $channel}]
      set items [lrange $items 1 end]
    } else {
      set master [[[ord::get_db_block] findInst $name] getMaster]
      set width [expr {$width + [ord::dbu_to_microns [$master getWidth]]}]
      set items [lrange $items 2 end]
    }
  }
  return $width
}
set east_width [row_width $east $channel]
set window_left [place_row $west $core_left $channel $core_top]
set window_right [expr {$site * floor(($core_right - $east_width) / $site)}]
place_row $east $window_right $channel $core_top
set window [expr {$window_right - $window_left}]
if {$window < $::env(STREAM_WINDOW)} {
  error "macro row: the stream window is $window um, under $::env(STREAM_WINDOW)"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pins
set macro_bottom $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set halo $::env(MACRO_HALO)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

proc spread {ports layer side from to} {
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  # Pins reach into the die along their layer's direction, at the layer's
  # minimum width. Across it, the wire that meets a pin made a T, which M4's
  # rectangle-only rule forbids, and M5 may not be twice its minimum wide
  # (M5.W.3).
  set size [expr {$side in {west east} ? {0.384 0.024} : {0.024 0.384}}]
  foreach port $ports {
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West: register port, clocks and resets, under the history macro
set west_pins [concat reg_rst_n reg_req reg_we [bus reg_addr 16] [bus reg_wdata 32] \
  reg_ack [bus reg_rdata 32] reg_irq reg_clk core_rst_n core_clk]
spread $west_pins M4 west [expr {$core_bottom + 1}] [expr {$macro_bottom - $halo - 1}]

# South: the lanes in order, each lane's pins together, its clock in the middle
set lane_from [expr {$core_left + 0.08 * $width}]
set lane_span [expr {0.27 * $width / 4}]
foreach lane {0 1 2 3} {
  set from [expr {$lane_from + $lane * $lane_span + 0.25 * $lane_span}]
  set to [expr {$from + 0.5 * $lane_span}]
  set ports [list "rx_data$lane\[0\]" "rx_data$lane\[1\]" rx_fclk$lane "rx_data$lane\[2\]" "rx_data$lane\[3\]" rx_strobe$lane]
  spread $ports M5 south $from $to
}

# North: the stream port through the window
set stream_pins [concat [bus m_axis_tdata 128] [bus m_axis_tuser 8] m_axis_tvalid m_axis_tready]
spread $stream_pins M5 north [expr {$window_left + $halo + 1}] [expr {$window_right - $halo - 1}]

# East: scan, under the pilot memories
set scan_pins [concat scan_en [bus scan_in 13] [bus scan_out 13]]
spread $scan_pins M4 east [expr {$core_bottom + 1}] [expr {$macro_bottom - $halo - 1}]

# One tie cell per load. Synthesis leaves a single tie cell for the
# whole netlist, whose 41 loads saw a slew of 12.7 ns after routing.
foreach {cell pin} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Rows stop a halo short of the macros; taps every 25 um
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

save_stage 2_1_floorplan

set handle [open $reports/2_1_floorplan.txt w]
puts $handle [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts $handle [format "core %.3f x %.3f um (%.1f um2, %.2f:1), die %.3f x %.3f um" \
  $width $height [expr {$width * $height}] [expr {$width / $height}] $die_width $die_height]
puts $handle [format "stream window %.3f to %.3f um (%.1f um), macro row from %.3f um" \
  $window_left $window_right $window $macro_bottom]
close $handle
