# Kestrel-DBF specification limits
kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 cells; ceiling twice that, since synthesis settings move the count by half
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.33
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# west edge, subband input from the analysis bank
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# east edge, aligned output to the synthesis bank
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

# north edge, APB3 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

# north edge, frame-sync strobe on clk_core
[[timing.port]]
name = "frame_sync"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 15

# north edge, SRAM BIST bus, scan outputs and the rest, half a clk_core period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.15]
output_ns = [0.0, 4.15]
driver = "sg13g2_buf_4"
load_ff = 15

# every port in scan shift, 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 15

# throughput on the sustained workload, from the bench's FIGURE throughput_msps line
[[goal]]
figure = "bench_throughput_msps"
min = 480

# outline fixed at RTL freeze: die 1,741.44 x 1,345.68 um around a 1,728.96 x 1,330.56 um core,
# 53% starting utilization at 1.3:1
[[goal]]
figure = "die_area_um2"
max = 2343500
