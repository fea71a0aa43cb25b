kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 placed cells

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.76                  # 85 MHz at the slow corner
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.7]              # the ISP abuts
output_ns = [0.0, 5.9]             # the disparity engine sits across a channel
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 50

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_line_cycles"       # cycles of one full-width output row
max = 640

[[goal]]
figure = "bench_line_latency"      # output line start to first output beat
max = 15

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: die 2875.20 x 1810.62 um
max = 5205900
