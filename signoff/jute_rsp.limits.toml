# Jute-RSP, the specification's limits for the flat level jute_rsp.

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 33,000, since synthesis
# settings alone move the count by half.
cells = 66000

[limits]
ir_drop_pct = 3

# Metal1 to Metal5 and TopMetal1; TopMetal2 belongs to the SoC grid.
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks: core 115 MHz, fabric 57.5 MHz divided from it and synchronous,
# scan shift at 25 MHz on both clock ports.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 17.39

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

# Clock ports, driven by the SoC's clock buffers.
[[timing.port]]
name = ["clk", "aclk"]
driver = "sg13g2_buf_8"

# West: receiver samples and frame markers.
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 3.9]

# East: clutter-removed stream.
[[timing.port]]
name = ["cr_*"]
modes = ["func"]
output_ns = [0.0, 4.3]

# East: detection and track records.
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# North: AXI4-Lite and interrupt, 8.7 ns of the fabric period each way.
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# Scan shift: scan ports 8.7 ns each way, and every other port alike.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# Drivers and loads of all other ports.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Throughput: with L lanes and 32 beams a snapshot takes 16,384/L cycles
# (steady interval between snapshots in the workload run).
[[goal]]
figure = "snapshot_lane_cycles"
value = "bench_snapshot_cycles * bench_lanes"
max = 16384

# CFAR, clustering and tracking finish inside the receiver's 16,384-cycle gap
# (worst frame of the workload run, records accepted at once).
[[goal]]
figure = "bench_gap_cycles"
max = 16384

# Clutter-removed samples leave at most 6 core cycles after entry.
[[goal]]
figure = "bench_max_clutter_latency"
max = 6

# Outline fixed at RTL freeze: 1883.04 by 1179.36 um, the rectangle of
# aspect 1.6 that 53% starting utilization gave for the frozen RTL.
[[goal]]
figure = "die_area_um2"
max = 2220783
