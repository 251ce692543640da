# Dewberry-MRC block limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size, twice the estimate of 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 138 MHz at the slow corner
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.25
uncertainty_ns = [0.05, 0.22]

# AXI4-Lite clock, divided by two from the core clock
[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 14.5
uncertainty_ns = [0.05, 0.22]

# Scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Ingress from the abutting beamformer
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Egress to the decoder across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# AXI4-Lite, against its own clock
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Egress load, wires start at the block edge
[[timing.port]]
name = ["m_axis_*"]
load_ff = 30.0

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput, one pass of a block
[[goal]]
figure = "bench_pass_cycles"
max = 1088

# Outline fixed at RTL freeze: 2386.08 x 1908.90 um die, 1.25:1 at 46%
# starting utilization with the keep-out taken out
[[goal]]
figure = "die_area_um2"
min = 4554700
max = 4554800
