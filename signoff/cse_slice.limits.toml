kind = "block"
kit = "ihp-sg13g2"
cells = 54000                  # twice the planned 27,000

[limits]
ir_drop_pct = 1.5              # half of the 3% rail budget; the top takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692              # 130 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.23]

# OUTLINE
[[goal]]
figure = "die_area_um2"        # 958.08 x 1,995.84 um, 66% standard-cell utilization, frozen with the RTL
max = 1912200
