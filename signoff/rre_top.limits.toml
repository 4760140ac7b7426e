# Wanaka-RRE top level: limits from the specification
kind = "block"
kit = "asap7"

# twice the top's own estimate of 14,000 cells
cells = 28000

# 3% per rail in all, shared with the slice (1.0%)
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# IR and power at the sign-off corner; each SRAM adds 2.5 mW to its model's own power
[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 2.5

# crossings between clk and fab_clk, and the asynchronous resets
[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outside drivers and loads on every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# each interface's budget holds for both directions of its handshake
[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "place*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "issue*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "cpl*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "reissue*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# 3.2 G descriptors/s over four slices, and at most 9 cycles in to out
[[goal]]
figure = "bench_descriptor_rate_gps"
min = 3.2

[[goal]]
figure = "bench_max_latency_cycles"
max = 9

# Outline, a 3:2 rectangle: four slices at 52% (97.1 x 74.0 um) in two rows
# with channels of at most 12 um take 206.2 x 160.0 um; the west strip holds
# the top's own logic as synthesized (19,907 cells, 3,700 um2 placed) and
# its three SRAMs. At 86% of the strip's free area that logic did not route,
# so the budget leaves room for a strip about 10 um wider, near 60%:
# 257 x 171 um at most.
[[goal]]
figure = "die_area_um2"
max = 44000
