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

# AHB-Lite slave
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "HBURST and HPROT are ignored and a burst is handled as its single beats (Wanaka-RRE interface, AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "The slave decodes a transfer on HTRANS[1] alone, so IDLE and BUSY get the same zero-wait OKAY and a SEQ beat is taken like a NONSEQ one (Wanaka-RRE interface, AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = [
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "No writable register field lies above bit 15, and unlisted bits ignore writes (Wanaka-RRE interface, Registers)"

# descriptor lanes
[[allow]]
what = "unread_input"
names = [
  "desc0_data[19]", "desc0_data[20]", "desc0_data[21]", "desc0_data[22]", "desc0_data[23]", "desc0_data[24]",
  "desc0_data[89]", "desc0_data[90]", "desc0_data[91]", "desc0_data[92]", "desc0_data[93]", "desc0_data[94]", "desc0_data[95]",
  "desc1_data[19]", "desc1_data[20]", "desc1_data[21]", "desc1_data[22]", "desc1_data[23]", "desc1_data[24]",
  "desc1_data[89]", "desc1_data[90]", "desc1_data[91]", "desc1_data[92]", "desc1_data[93]", "desc1_data[94]", "desc1_data[95]",
  "desc2_data[19]", "desc2_data[20]", "desc2_data[21]", "desc2_data[22]", "desc2_data[23]", "desc2_data[24]",
  "desc2_data[89]", "desc2_data[90]", "desc2_data[91]", "desc2_data[92]", "desc2_data[93]", "desc2_data[94]", "desc2_data[95]",
  "desc3_data[19]", "desc3_data[20]", "desc3_data[21]", "desc3_data[22]", "desc3_data[23]", "desc3_data[24]",
  "desc3_data[89]", "desc3_data[90]", "desc3_data[91]", "desc3_data[92]", "desc3_data[93]", "desc3_data[94]", "desc3_data[95]",
]
reason = "The descriptor's path field [24:19] and reserved field [95:89] are ignored (Wanaka-RRE interface, Descriptor)"

# request issue
[[allow]]
what = "unread_input"
names = ["issue_data[63]"]
reason = "Bit 63 of the request issue record is reserved and ignored (Wanaka-RRE interface, Request issue)"

# completion records
[[allow]]
what = "constant_output"
names = [
  "cpl_data[32]", "cpl_data[33]", "cpl_data[34]", "cpl_data[35]", "cpl_data[36]", "cpl_data[37]", "cpl_data[38]", "cpl_data[39]",
  "cpl_data[40]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]", "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]",
  "cpl_data[48]", "cpl_data[49]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]",
  "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]",
]
reason = "The reserved field [63:32] of the completion record is always 0 (Wanaka-RRE interface, Completion record)"

# reissue ranges
[[allow]]
what = "constant_output"
names = [
  "reissue_data[26]", "reissue_data[27]", "reissue_data[28]", "reissue_data[29]", "reissue_data[30]", "reissue_data[31]",
]
reason = "The reserved field [31:26] of the reissue range is always 0 (Wanaka-RRE interface, Reissue range)"

[[coverage.exclude]]
module = "rre_alloc"
text = ["default: begin"]
reason = "the allocator's state has five codes in three bits, and no input leads to the three unused codes"
