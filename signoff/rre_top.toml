include = "signoff/rre_top.limits.toml"
design = "designs/rre_top.json"

# Bumps about 50 um apart on each rail over the die, one feed point a bump on
# the nearest M7 strap of its rail that runs through the bump's row (straps
# over the slices stop at each slice's edge), rather than every strap end, so
# that the drop is that of the real supply.
power.sources.VDD = [["M7", 26.432, 32.0], ["M7", 83.888, 32.0], ["M7", 127.088, 32.0], ["M7", 181.952, 32.0], ["M7", 225.152, 32.0], ["M7", 26.432, 82.0], ["M7", 80.432, 82.0], ["M7", 123.632, 82.0], ["M7", 177.632, 82.0], ["M7", 220.832, 82.0], ["M7", 26.432, 132.0], ["M7", 83.888, 132.0], ["M7", 127.088, 132.0], ["M7", 181.952, 132.0], ["M7", 225.152, 132.0]]
power.sources.VSS = [["M7", 25.76, 32.0], ["M7", 83.216, 32.0], ["M7", 126.416, 32.0], ["M7", 181.28, 32.0], ["M7", 224.48, 32.0], ["M7", 25.76, 82.0], ["M7", 79.76, 82.0], ["M7", 122.96, 82.0], ["M7", 176.96, 82.0], ["M7", 220.16, 82.0], ["M7", 25.76, 132.0], ["M7", 83.216, 132.0], ["M7", 126.416, 132.0], ["M7", 181.28, 132.0], ["M7", 224.48, 132.0]]

[files]
synth = "build/rre_top/1_synth.v"
odb = "build/rre_top/12_final.odb"
gds = "build/rre_top/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre_top_shift.sdc"]

# kit LEF and Liberty, with the project's models in place of the kit's
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# the hardened slice, placed four times
[[macro]]
name = "rre_slice"
lef = "build/rre_slice/abstract/rre_slice.lef"
gds = "build/rre_slice/12_final.gds"
lib = { slow = "build/rre_slice/abstract/rre_slice_SS.lib", typical = "build/rre_slice/abstract/rre_slice_TT.lib", fast = "build/rre_slice/abstract/rre_slice_FF.lib" }

# Scan ports face the tester in shift and an idle chain in functional mode, so
# they get half a core cycle each way.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Shift keeps every functional port's budget, none below 500 ps.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# resets and the clk/fab_clk handshake
[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
reason = "asynchronous reset pins, each meeting only the rre_reset_sync of its own clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.rst_n_reg", "u_fab_reset_sync.rst_n_reg"]
reason = "each synchronised reset is copied into the other clock through an rre_sync, so that either side knows when its partner is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_reg", "u_regs.ack_reg"]
reason = "four-phase AHB handshake, req into clk and ack into fab_clk, each through an rre_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.access_word*", "u_ahb.access_write_reg", "u_ahb.access_wdata*", "u_regs.access_rdata*"]
reason = "holding registers, loaded before req or ack rises and unchanged while it is high; the other side reads them only after that signal has passed its rre_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database; the scan ports stand in the RTL with outputs tied low"

[[coverage.exclude]]
module = "rre_alloc"
text = ["default: begin"]
reason = "the allocator's state has five codes in three bits, and no input leads to the three unused codes"
