# Pebble-ULFE, scan shift mode (ps, fF)

set_units -time ps -capacitance fF

# Clocks, every domain shifting at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_fclk$lane -period 10000 [get_ports rx_fclk$lane]
}
set_clock_uncertainty -setup 27 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -setup 41 [get_clocks rx_fclk*]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads. The hand-off timing model is written without the
# drivers, because it would count them into every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# Stream and register ports, half a shift period
set core [at_mean_arrival core_clk]
set half [expr {0.5 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core -max $half [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max $half [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid}]
set register [at_mean_arrival reg_clk]
set half [expr {0.5 * [get_property [get_clocks reg_clk] period]}]
set_input_delay {*}$register -max $half [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max $half [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata* reg_irq}]

# rx_fclkN: the lane budget of function, against the clock pin, since the
# capture flops keep their data paths in shift too
foreach lane {0 1 2 3} {
  set data [get_ports "rx_data$lane* rx_strobe$lane"]
  set_input_delay -clock rx_fclk$lane -max 817.25 $data
  set_input_delay -clock rx_fclk$lane -min 200 $data
  set_input_delay -clock rx_fclk$lane -clock_fall -max 817.25 -add_delay $data
  set_input_delay -clock rx_fclk$lane -clock_fall -min 200 -add_delay $data
}

# scan_en is free in shift. The tester moves it only while the clocks run at
# the shift period, and capture takes its pulses after it has settled, so it
# is timed here, against core_clk, into the scan enables of every domain.

# Scan ports, half a period of the chain clock: chains 0 to 7 on core_clk,
# 8 to 11 on the lanes (launched on the falling edge) and 12 on reg_clk
set half [expr {0.5 * [get_property [get_clocks core_clk] period]}]
set core_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $half $core_scan
set_input_delay {*}$core -min 0 $core_scan
set core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max $half $core_scan
set_output_delay {*}$core -min 0 $core_scan
foreach lane {0 1 2 3} {
  set chain [expr {8 + $lane}]
  set half [expr {0.5 * [get_property [get_clocks rx_fclk$lane] period]}]
  set lane_clock [at_mean_arrival rx_fclk$lane]
  set_input_delay {*}$lane_clock -clock_fall -max $half [get_ports "scan_in[$chain]"]
  set_input_delay {*}$lane_clock -clock_fall -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$lane_clock -max $half [get_ports "scan_out[$chain]"]
  set_output_delay {*}$lane_clock -min 0 [get_ports "scan_out[$chain]"]
}
set half [expr {0.5 * [get_property [get_clocks reg_clk] period]}]
set_input_delay {*}$register -max $half [get_ports {scan_in[12]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$register -max $half [get_ports {scan_out[12]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[12]}]

# The tester moves scan_en only in a shift period in which no clock pulses,
# so the lanes' falling-edge capture flops take it at the falling edge after
# the next, and not half a period after it may change. The scan shift
# simulation asserts this protocol (no lane clock falls within a period after
# scan_en moves) and its self-test sees the assertion fail.
set falling_enables [get_pins u_lane*.capture_fall*/SE]
set_multicycle_path -setup 2 -from [get_ports scan_en] -to $falling_enables
# Their hold stays at the falling edge before the change
set_multicycle_path -hold 1 -from [get_ports scan_en] -to $falling_enables

# Crossings and asynchronous inputs

# The raw resets only feed reset synchronizers, which sample them like data.
# Their input delays only make those first stages count as constrained.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# Asynchronous reset inputs
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Synchronizer first stages are grouped by the clock port that reaches them
proc clock_port {register} {
  set pin [get_pins -of_objects $register -filter "is_clock"]
  while {1} {
    set net [get_nets -of_objects $pin]
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port]} {
      return [get_name $port]
    }
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    set pin [get_pins -quiet -of_objects $driver -filter "is_clock"]
    if {![llength $pin]} {
      set pin [get_pins -of_objects $driver -filter "direction==input"]
    }
  }
}
set first_stages {}
foreach register [get_cells {*stage[0]}] {
  dict lappend first_stages [clock_port $register] $register
}
set clock_names [lmap clock [all_clocks] {get_name $clock}]
dict for {clock registers} $first_stages {
  set others [get_clocks [lsearch -all -inline -not -exact $clock_names $clock]]
  # Only the D pins cross: scan_en reaches the scan enables as a timed input
  set data_pins [get_pins [lmap register $registers {string cat [get_full_name $register] /D}]]
  # A first stage takes one level from another domain, and only its settling time matters
  set_max_delay 888.9 -ignore_clock_latency -from $others -to $data_pins
  set_false_path -hold -from $others -to $data_pins
}

# The lane FIFO entries are read by core_clk only behind the synchronized
# write pointer, so a word has settled for two core cycles before it is used
foreach lane {0 1 2 3} {
  set storage [get_cells "u_lane$lane.fifo_data*"]
  # Qualified read of a lane FIFO entry
  set_max_delay 888.9 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
  set_false_path -hold -from $storage -to [get_clocks core_clk]
}

# The register request fields are held while the request level crosses, and
# the read data while the acknowledge level crosses back
set request [get_cells {u_reg_bridge.req_write* u_reg_bridge.req_addr* u_reg_bridge.req_wdata*}]
# Qualified read of the request fields
set_max_delay 888.9 -ignore_clock_latency -from $request -to [get_clocks core_clk]
set_false_path -hold -from $request -to [get_clocks core_clk]
set answer [get_cells u_reg_bridge.rdata_hold*]
# Qualified read of the held read data
set_max_delay 888.9 -ignore_clock_latency -from $answer -to [get_clocks reg_clk]
set_false_path -hold -from $answer -to [get_clocks reg_clk]
