# rre_top constraints shared by the flow and both sign-off modes, read after the clocks and case analysis

# uncertainty
set_clock_uncertainty -setup 35 [get_clocks {clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk fab_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging SRAMs have a typical view only, so they take 10% in place of 5%. The slices have views of their own at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival fab_clk]

# clk: descriptor lanes
set_input_delay {*}$core_clock -max 500 [get_ports {desc*_valid desc*_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {desc*_valid desc*_data[*]}]
set_output_delay {*}$core_clock -max 500 [get_ports {desc*_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {desc*_ready}]

# clk: placement lanes
set_output_delay {*}$core_clock -max 560 [get_ports {place*_valid place*_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {place*_valid place*_data[*]}]
set_input_delay {*}$core_clock -max 560 [get_ports {place*_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {place*_ready}]

# clk: request issue
set_input_delay {*}$core_clock -max 625 [get_ports {issue_valid issue_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {issue_valid issue_data[*]}]
set_output_delay {*}$core_clock -max 625 [get_ports issue_ready]
set_output_delay {*}$core_clock -min 0 [get_ports issue_ready]

# clk: completion records
set_output_delay {*}$core_clock -max 625 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$core_clock -max 625 [get_ports cpl_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cpl_ready]

# clk: reissue ranges
set_output_delay {*}$core_clock -max 625 [get_ports {reissue_valid reissue_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {reissue_valid reissue_data[*]}]
set_input_delay {*}$core_clock -max 625 [get_ports reissue_ready]
set_input_delay {*}$core_clock -min 0 [get_ports reissue_ready]

# clk: scan chains 0 to 19 and the enable, half a core cycle each way
set_input_delay {*}$core_clock -max 500 [get_ports {scan_en scan_in[19:0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[19:0]}]
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[19:0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[19:0]}]

# fab_clk: AHB-Lite slave
set_input_delay {*}$fabric_clock -max 1100 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric_clock -max 1100 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# fab_clk: scan chain 20
set_input_delay {*}$fabric_clock -max 625 [get_ports {scan_in[20]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric_clock -max 625 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[20]}]

# asynchronous resets
# rst_n is asynchronous and meets only the first flop of its synchroniser on clk. Bound the path to one core cycle, so that the flow buffers it and a release reaches the synchroniser within a cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The synchroniser's first flop takes either value of rst_n, so hold is not checked.
set_false_path -hold -from [get_ports rst_n]
# fab_rst_n meets only the first flop of its synchroniser on fab_clk, and is bounded the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_ports fab_rst_n]
# The synchroniser's first flop takes either value of fab_rst_n, so hold is not checked.
set_false_path -hold -from [get_ports fab_rst_n]

# crossings between clk and fab_clk
# req and the fabric reset copy enter clk through two-flop synchronisers. Bound each path to one core cycle, so that the handshake and the reset copy take no more cycles than the specification counts.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_pins {u_regs/u_req_sync/stage1*/D u_fab_reset_copy/stage1*/D}]
# A synchroniser's first flop takes either value, so hold is not checked.
set_false_path -hold -from [get_clocks fab_clk] -to [get_pins {u_regs/u_req_sync/stage1*/D u_fab_reset_copy/stage1*/D}]
# ack and the core reset copy enter fab_clk the same way, with the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ahb/u_ack_sync/stage1*/D u_core_reset_copy/stage1*/D}]
# A synchroniser's first flop takes either value, so hold is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ahb/u_ack_sync/stage1*/D u_core_reset_copy/stage1*/D}]
# The address and write data holding registers are loaded before req rises and stay unchanged until ack is seen. The core reads them at least two cycles after req reaches its synchroniser, so a one-cycle bound has them settled in time.
set_max_delay 1000 -ignore_clock_latency -from [get_pins {u_ahb/access_*/CLK}] -to [get_clocks clk]
# The holding registers are stable whenever the core samples them, so hold is not checked.
set_false_path -hold -from [get_pins {u_ahb/access_*/CLK}] -to [get_clocks clk]
# The core's read data register is loaded before ack rises and stays unchanged until req falls. The fabric side reads it only after ack has passed its synchroniser, so the same bound holds.
set_max_delay 1000 -ignore_clock_latency -from [get_pins {u_regs/access_rdata*/CLK}] -to [get_clocks fab_clk]
# The read data register is stable whenever the fabric side samples it, so hold is not checked.
set_false_path -hold -from [get_pins {u_regs/access_rdata*/CLK}] -to [get_clocks fab_clk]
