# Wanaka-RRE slice partition, 1 GHz speed grade: limits from the specification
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

# IR and power at the sign-off corner; each SRAM adds 3.125 mW (2.5 mW at
# 800 MHz, scaled to 1 GHz) to its model's own power
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.125

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# one descriptor per cycle per slice
[[goal]]
figure = "bench_descriptor_rate_gps"
min = 1.0

# Outline at the specification's 52% utilization, from the grade's frozen
# synthesis: cells counted as scan flops with 2% spares (2,713.6 um2), taps
# (47 um2) and the three SRAMs (842.7 um2) in a core of 96.120 x 72.090 um,
# with a 2.16 um margin round it: 100.440 x 76.410 um, 7,674.6 um2.
[[goal]]
figure = "die_area_um2"
max = 7700
