# rre_top, scan shift

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# scan_en is not held here, so that its tree to every scan flop and clock gate is timed against the shift clock.

source [file join [file dirname [info script]] rre_top_common.sdc]

# tester budgets in shift
set_input_delay {*}$core_clock -max 4000 [get_ports {scan_en scan_in[19:0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[19:0]}]
set_output_delay {*}$core_clock -max 4000 [get_ports {scan_out[19:0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[19:0]}]
set_input_delay {*}$fabric_clock -max 4000 [get_ports {scan_in[20]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric_clock -max 4000 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[20]}]
