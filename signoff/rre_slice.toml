include = "signoff/rre_slice.limits.toml"
design = "designs/rre_slice.json"

[files]
synth = "build/rre_slice/1_synth.v"
odb = "build/rre_slice/12_final.odb"
gds = "build/rre_slice/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre_slice_shift.sdc"]

# kit LEF and Liberty, with the project's model in place of the kit's
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Port budgets of the partition, derived in its SDC: top registers lie up to about
# 130 um away, so each side of a slice port gets 300 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In shift the slice's scan ports carry the top's tester budget of 4 ns and
# up to 0.5 ns of the top's wires (the interface, Scan).
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database; the scan ports stand in the RTL with outputs tied low"

# the ranges of the interface's B examples, judged in either stepping; the bench takes twelve
# runs, so this one counts for coverage and mutants
[[extra_bench]]
top = "rre_slice_tb"
files = ["tb/rre_tb_pkg.sv", "tb/rre_slice_tb.sv"]
plusargs = ["+test=clip +seed=14"]
