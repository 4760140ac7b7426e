include = "signoff/rre_slice_1g.limits.toml"
design = "designs/rre_slice_1g.json"

[files]
synth = "build/1g/rre_slice/1_synth.v"
odb = "build/1g/rre_slice/12_final.odb"
gds = "build/1g/rre_slice/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1g/rre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g/rre_slice_shift.sdc"]

# kit LEF and Liberty, with the project's model in place of the kit's
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Port budgets of the partition, as in its SDC: each group carries the top's
# part of its route to the far slice (the plan, Speed grade at 1 GHz, Port
# budgets). The default is the scan ports' 300 ps, and each group's entry
# tightens it. The scan inputs arrive over the top's route at least 40 ps
# after the clock, so the default's least input delay is 40 ps, and every
# other input's entry takes it back to 0. Flat timing checks hold across
# both levels.
[[timing.port]]
name = "*"
input_ns = [0.04, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "place_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.675]

[[timing.port]]
name = "alloc_valid"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "free_*"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "cpl_taken*"
modes = ["func"]
input_ns = [0.0, 0.675]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "range_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "tick"
modes = ["func"]
input_ns = [0.0, 0.675]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.725]

[[timing.port]]
name = "events*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.425]

# In shift the slice's scan ports carry the top's tester budget of 4 ns and
# up to 0.5 ns of the top's wires (the interface, Scan).
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.04, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database; the scan ports stand in the RTL with outputs tied low"

# C's range clip and the row time at SWEEP_WAIT 0; the bench takes twelve
# runs, so these count for coverage and mutants
[[extra_bench]]
top = "rre_slice_tb"
files = ["tb/rre_tb_pkg.sv", "tb/rre_slice_tb.sv"]
plusargs = ["+test=clip +seed=14 +stepping=c", "+test=sweep_wait_zero +seed=1 +stepping=c"]
