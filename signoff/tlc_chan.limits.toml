# Channel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the planned 27,000

[limits]
ir_drop_pct = 0.6              # the partition's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 9.0
macro_mw.fakeram_32x46 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "bench_write_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_read_beats_per_cycle"
min = 1.0

# Outline at RTL freeze: 197.10 x 99.63 um die, core 194.94 x 97.47 um at 2:1
[[goal]]
figure = "die_area_um2"
max = 19640
