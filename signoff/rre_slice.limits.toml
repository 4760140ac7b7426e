# Wanaka-RRE slice partition: limits from the specification
kind = "block"
kit = "asap7"

# twice the slice's estimate of 22,000 cells
cells = 44000

# 3% per rail in all, shared with the top (2.0%)
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# IR and power at the sign-off corner; each SRAM adds 2.5 mW to its model's own power
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# one descriptor per cycle per slice
[[goal]]
figure = "bench_descriptor_rate_gps"
min = 0.8

# Outline at the specification's 52% utilization: the synthesized slice
# placed with taps and spares (2,482 um2) and its three SRAMs (843 um2) in a
# core of 92.8 x 69.7 um, with a 2.16 um margin round it: 97.1 x 74.0 um,
# 7,186 um2.
[[goal]]
figure = "die_area_um2"
max = 7200
