include = "signoff/rre_slice.limits.toml"
design = "designs/rre_slice_c.json"

# C's RTL, patched into build/rtl_c, resynthesised with A's script, and the
# metal-only ECO on B's final slice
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

# Cells, their places, the clock tree, pins and outline stay as in B's
# final slice, and so does every layer above the slice's M5. The router
# changes wires and vias on M1 to M5, also on neighbouring nets, and the
# spares that the ECO takes change their connections.
[frozen]
start = "build/rre_slice_b/12_final.odb"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the C stepping is a metal-only respin of B's routed slice"
