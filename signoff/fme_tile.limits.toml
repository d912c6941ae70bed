# Zlinka-FME contraction tile: limits from the specification

kind = "block"
kit = "asap7"
cells = 60000                  # ceiling: twice the planned 30,000 placed cells of one tile

[limits]
ir_drop_pct = 0.4              # tile's share of the 3% static drop per rail; the top holds 2.6%

[routing]
top_layer = "M6"               # tiles route on M1-M6

# Clocks: gated core clock 1.6 GHz, scan shift 200 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Outline frozen with the RTL: placed cell area at 68% utilization, 63.50 x 53.73 um
[[goal]]
figure = "die_area_um2"
max = 3413
