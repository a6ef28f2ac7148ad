# pfe_channel: one DDR5 channel partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_64x28 = 1.0

# outline frozen at RTL freeze: 107.136 x 110.160 um from 52% utilization
[[goal]]
figure = "die_area_um2"
max = 11803
