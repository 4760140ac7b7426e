include = "signoff/rre_slice_1g.limits.toml"
design = "designs/rre_slice_1g.json"

[[extra_bench]]
top = "rre_slice_tb"
files = ["tb/rre_tb_pkg.sv", "tb/rre_slice_tb.sv"]
plusargs = ["+test=clip +seed=14 +stepping=c", "+test=sweep_wait_zero +seed=1 +stepping=c"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
