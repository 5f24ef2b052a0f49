include = "signoff/pebble_ulfe.limits.toml"
design = "design.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin at the floorplan and stitches the chains later"

# Feed points of the chip's bump grid, every 50 um, from scripts/feed_points.tcl
# (make feed-points prints them again for a new floorplan)
[power]
sources.VDD = [["M9", 22.760, 25.0], ["M9", 73.160, 25.0], ["M9", 123.560, 25.0], ["M9", 173.960, 25.0], ["M9", 224.360, 25.0], ["M9", 274.760, 25.0], ["M9", 325.160, 25.0], ["M9", 375.560, 25.0], ["M9", 425.960, 25.0], ["M9", 476.360, 25.0], ["M9", 22.760, 75.0], ["M9", 73.160, 75.0], ["M9", 123.560, 75.0], ["M9", 173.960, 75.0], ["M9", 224.360, 75.0], ["M9", 274.760, 75.0], ["M9", 325.160, 75.0], ["M9", 375.560, 75.0], ["M9", 425.960, 75.0], ["M9", 476.360, 75.0]]
sources.VSS = [["M9", 47.960, 50.0], ["M9", 98.360, 50.0], ["M9", 148.760, 50.0], ["M9", 199.160, 50.0], ["M9", 249.560, 50.0], ["M9", 299.960, 50.0], ["M9", 350.360, 50.0], ["M9", 400.760, 50.0], ["M9", 451.160, 50.0]]
