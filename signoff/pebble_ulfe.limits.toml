# Pebble-ULFE, the specification's limits for the flat block

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# Each crossing and asynchronous input is bounded by one core_clk period
[timing]
max_delay_ns = 0.8889

# Static IR drop counts each macro at its stated power
[power]
macro_mw = { fakeram7_256x32 = 1.2, fakeram_256x64 = 2.0, fakeram7_64x256 = 3.0 }

# Functional mode clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["rx_fclk0", "rx_fclk1", "rx_fclk2", "rx_fclk3"]
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.041]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift clocks, every domain at 100 MHz
[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["rx_fclk0", "rx_fclk1", "rx_fclk2", "rx_fclk3"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.041]

# Lanes: center-aligned DDR, valid 200 ps either side of each edge of the 1017.25 ps bit
# Shift keeps these figures, since the capture flops' data pins keep their setup checks there
[[timing.port]]
name = ["rx_data*", "rx_strobe*"]
modes = ["func", "shift"]
input_ns = [0.200, 0.8172]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

# Stream output
[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tuser*", "m_axis_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 4.0

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"

# Register port
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["reg_ack", "reg_rdata*", "reg_irq"]
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 4.0

# Scan ports, half the period of their clock
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Drivers and loads of the remaining functional ports (clocks and resets)
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift: every timed port at half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput of the workload run at nominal clocks
[[goal]]
figure = "bench_sustained_msps"
min = 491.52

# Outline at RTL freeze: measured cell and macro areas at the starting
# utilization of 53% (core 506.088 x 93.960 um, die 510.408 x 98.280 um)
[[goal]]
figure = "die_area_um2"
max = 50162.9
