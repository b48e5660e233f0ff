kind = "block"
kit = "ihp-sg13g2"
cells = 40000                  # twice the planned 20,000 of the top's own logic

[limits]
ir_drop_pct = 1.5              # half of the 3% rail budget; each slice takes the other half

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692              # 130 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0               # 50 MHz AHB-Lite fabric clock
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.23]

# PORTS
[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_frame_cycles"  # mean cycles between frames accumulated by one slice, workload run
max = 550

# OUTLINE
[[goal]]
figure = "die_area_um2"        # 3,872.64 x 2,422.98 um, four slices in a row at 1.6:1, frozen with the RTL
max = 9383400
