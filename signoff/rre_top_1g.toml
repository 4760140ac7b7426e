include = "signoff/rre_top_1g.limits.toml"
design = "designs/rre_top_1g.json"

[[extra_bench]]
top = "rre_top_tb"
files = ["tb/rre_tb_pkg.sv", "tb/rre_top_tb.sv"]
plusargs = ["+test=settings +seed=12 +stepping=c", "+test=clip +seed=14 +stepping=c", "+test=ready_latency +seed=13 +stepping=c", "+test=sweep_wait_zero +seed=1 +stepping=c"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
