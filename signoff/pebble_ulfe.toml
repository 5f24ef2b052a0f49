include = "signoff/pebble_ulfe.limits.toml"
design = "design.json"

# About 117,000 placed cells with the clock and hold buffers, so each tool
# gets three times its default time
patience = 3

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Crossings, as the specification's Crossings section lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.irq", "u_input_sched.fifo_rptr_gray", "u_lane*.fifo_wptr_gray", "u_lane*.locked", "u_lane*.reset_ack",
  "u_lane*.word_toggle", "u_lane_control.reset_req", "u_reg_bridge.ack_level", "u_reg_bridge.req_level"]
reason = "Gray-coded lane FIFO pointers and single levels (lock, word toggle, lane reset request and acknowledge, register request and acknowledge, interrupt), each bit into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "shift"]
from = ["reg_rst_n"]
to = ["u_reg_bridge.u_reg_reset.stage"]
reason = "the register port reset is asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "shift"]
from = ["core_rst_n"]
to = ["u_core_reset.stage", "u_lane*.u_start_reset.stage", "u_reg_bridge.u_core_reset_seen.stage"]
reason = "the core reset reaches the core, each lane and the register side through a reset synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.fifo_data"]
to = ["u_input_sched.head_strobe", "u_input_sched.sample_i", "u_input_sched.sample_q", "u_input_sched.sample_strobe"]
reason = "a lane FIFO entry is read only behind the synchronized Gray write pointer, so it has settled before it is used"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.req_write", "u_reg_bridge.req_wdata", "u_reg_bridge.req_addr"]
to = ["u_csr.bus_write", "u_csr.bus_wdata", "u_csr.bus_addr"]
reason = "the request fields are held while the request level crosses and are taken on its synchronized rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.rdata_hold"]
to = ["u_reg_bridge.reg_rdata"]
reason = "the read data are held while the acknowledge level crosses back and are taken on its synchronized edge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin at the floorplan and stitches the chains later"

# Feed points of the chip's bump grid, every 50 um, from scripts/feed_points.tcl
# (make feed-points prints them again for a new floorplan)
[power]
sources.VDD = [["M9", 22.760, 25.0], ["M9", 73.160, 25.0], ["M9", 123.560, 25.0], ["M9", 173.960, 25.0], ["M9", 224.360, 25.0], ["M9", 274.760, 25.0], ["M9", 325.160, 25.0], ["M9", 375.560, 25.0], ["M9", 425.960, 25.0], ["M9", 476.360, 25.0], ["M9", 22.760, 75.0], ["M9", 73.160, 75.0], ["M9", 123.560, 75.0], ["M9", 173.960, 75.0], ["M9", 224.360, 75.0], ["M9", 274.760, 75.0], ["M9", 325.160, 75.0], ["M9", 375.560, 75.0], ["M9", 425.960, 75.0], ["M9", 476.360, 75.0]]
sources.VSS = [["M9", 47.960, 50.0], ["M9", 98.360, 50.0], ["M9", 148.760, 50.0], ["M9", 199.160, 50.0], ["M9", 249.560, 50.0], ["M9", 299.960, 50.0], ["M9", 350.360, 50.0], ["M9", 400.760, 50.0], ["M9", 451.160, 50.0], ["M9", 501.560, 50.0]]
