include = "signoff/rre_slice.limits.toml"
design = "designs/rre_slice_c.json"

# C's RTL, patched into build/rtl_c and built on every layer by the flow in
# build/c, whose final files are copied to build/rre_slice_c
[files]
synth = "build/rre_slice_c/1_synth.v"
odb = "build/rre_slice_c/12_final.odb"
gds = "build/rre_slice_c/12_final.gds"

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

# Port budgets of the partition, as in A
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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

[[extra_bench]]
top = "rre_slice_tb"
files = ["tb/rre_tb_pkg.sv", "tb/rre_slice_tb.sv"]
plusargs = ["+test=clip +seed=14 +stepping=c", "+test=sweep_wait_zero +seed=1 +stepping=c"]

# C's slices stand in A's top, so the ports, pin shapes, pin order and
# outline stay A's. Cells, placement, clock tree and wires are C's own.
[frozen]
start = "build/rre_slice/12_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the C slice is built on every layer and must fit A's top unchanged"
