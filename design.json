{
  "top": "pebble_ulfe",
  "files": [
    "rtl/ulfe_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_control.sv",
    "rtl/input_sched.sv",
    "rtl/pfb.sv",
    "rtl/ubuf.sv",
    "rtl/farrow.sv",
    "rtl/nco.sv",
    "rtl/tracker_cordic.sv",
    "rtl/tracker_pilot.sv",
    "rtl/tracker_correlator.sv",
    "rtl/tracker_loop.sv",
    "rtl/tracker.sv",
    "rtl/axis_out.sv",
    "rtl/reg_bridge.sv",
    "rtl/csr.sv",
    "rtl/pebble_ulfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "rx_fclk0",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "rx_fclk1",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "rx_fclk2",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "rx_fclk3",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pebble_ulfe_tb",
    "files": [
      "tb/tb_report.sv",
      "tb/tb_lanes.sv",
      "tb/tb_register_host.sv",
      "tb/tb_stream_sink.sv",
      "tb/pebble_ulfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=doppler",
      "+test=pilot_step",
      "+test=align",
      "+test=carry2",
      "+test=wide_angle",
      "+test=lane_clock +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reg_reset,ratio_clamp,freq_write_update",
      "+test=backpressure,loss_lock",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=realign,lane_reset_run +verilator+seed+2",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ulfe_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}