# Chain partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_32x46 = 1.2
macro_mw.fakeregfile_64x64 = 2.0

# Outline at 50% utilization, set at RTL freeze: 728 sites by 562 core rows
# (die 39.312 x 152.28 um)
[[goal]]
figure = "die_area_um2"
max = 5987
