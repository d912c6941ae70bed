# Zlinka-FME expansion engine, top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 150000                 # ceiling: twice the planned 76,000 placed cells of the top's own logic

[limits]
ir_drop_pct = 2.6              # top's share of the 3% static drop per rail; the tile holds 0.4%

[routing]
top_layer = "M7"               # signal routing M1-M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 5.0 # each SRAM counted at 5 mW for static IR drop

# Clocks: core 1.6 GHz, AXI4-Lite 800 MHz divided from it, scan shift 200 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Ports: AXI4-Lite 600 ps each way; streams 280 ps in, 300 ps out; every other functional port held to the streams' budget
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained M2L rate: eight translations every 125 cycles at 5 lanes
[[goal]]
figure = "bench_m2l_cycles_per_batch"
max = 125

# Outline frozen with the RTL: 474.34 x 237.06 um, 2:1, set by the tile rows and the SRAM spine
[[goal]]
figure = "die_area_um2"
max = 112450
