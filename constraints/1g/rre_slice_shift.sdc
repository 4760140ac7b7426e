# rre_slice, scan shift

create_clock -name clk -period 10000 [get_ports clk]

# scan_en is not held here, so that its tree to every scan flop and clock gate is timed against the shift clock.

source [file join [file dirname [info script]] rre_slice_common.sdc]

# The top's scan ports carry the tester's 4 ns each way, and the top's own
# wires and buffers to a slice take up to 0.5 ns more. The scan inputs
# arrive at least 40 ps late over that route, as in functional mode.
set_input_delay {*}$core_clock -max 4500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 40 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
