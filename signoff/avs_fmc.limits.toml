# Korat-MC field motion compensator: sign-off limits of the frozen block
# on the installed IHP SG13G2 kit. Default corners: slow_1p08V_125C,
# typ_1p20V_25C, fast_1p32V_m40C.

kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the first estimate of about 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.2541]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in the functional mode, from the mean clock arrival.
# Command input, west edge
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# Prediction output, east edge
[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# AXI4 read master, north edge
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite slave, south edge, on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput, from the testbench's FIGURE lines
# mean cycles per macroblock over the sustained workload, misses included
[[goal]]
figure = "bench_mb_cycles"
max = 280

# worst bidirectional 16x16 macroblock, luma and chroma, every line present
[[goal]]
figure = "bench_hit_mb_cycles"
max = 230

# Outline fixed at RTL freeze: 1.5:1 at 56% starting utilisation of the
# frozen netlist gives a die of 2285.88 x 1534.68 um
[[goal]]
figure = "die_area_um2"
max = 3508100
