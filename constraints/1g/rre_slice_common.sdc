# rre_slice constraints shared by the flow and both sign-off modes, read after the clock and case analysis

# clk
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bitmap and context SRAMs have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Each port group carries the top's part of its route to the far slice,
# measured on the routed top and rounded up with 50 ps in hand. The slice
# keeps the rest of its 965 ps. tick, cpl_taken and place_data run from a
# register to a register, so the top may take most of the cycle on them.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# descriptors from the crossbar
set_input_delay {*}$core_clock -max 425 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_clock -max 525 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# placement records
set_output_delay {*}$core_clock -max 675 [get_ports {place_valid place_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {place_valid place_data[*]}]
set_input_delay {*}$core_clock -max 400 [get_ports {place_ready place_taken}]
set_input_delay {*}$core_clock -min 0 [get_ports {place_ready place_taken}]

# allocation
set_input_delay {*}$core_clock -max 450 [get_ports alloc_valid]
set_input_delay {*}$core_clock -min 0 [get_ports alloc_valid]
set_input_delay {*}$core_clock -max 625 [get_ports {alloc_row[*] alloc_base[*] alloc_last[*] alloc_timeout[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {alloc_row[*] alloc_base[*] alloc_last[*] alloc_timeout[*]}]
set_output_delay {*}$core_clock -max 625 [get_ports {alloc_ack alloc_gen[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {alloc_ack alloc_gen[*]}]

# free rows
set_output_delay {*}$core_clock -max 650 [get_ports {free_valid free_row[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {free_valid free_row[*]}]

# completion records
set_output_delay {*}$core_clock -max 400 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$core_clock -max 425 [get_ports cpl_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cpl_ready]
set_input_delay {*}$core_clock -max 675 [get_ports {cpl_taken cpl_taken_row[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {cpl_taken cpl_taken_row[*]}]

# missing ranges
set_output_delay {*}$core_clock -max 450 [get_ports {range_valid range_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {range_valid range_data[*]}]
set_input_delay {*}$core_clock -max 350 [get_ports range_ready]
set_input_delay {*}$core_clock -min 0 [get_ports range_ready]

# time base and settings
set_input_delay {*}$core_clock -max 675 [get_ports tick]
set_input_delay {*}$core_clock -min 0 [get_ports tick]
set_input_delay {*}$core_clock -max 725 [get_ports {cfg_quarantine[*] cfg_rearm[*] cfg_max_reissue[*] cfg_sweep_wait[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {cfg_quarantine[*] cfg_rearm[*] cfg_max_reissue[*] cfg_sweep_wait[*]}]

# event pulses
set_output_delay {*}$core_clock -max 550 [get_ports {events[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {events[*]}]

# reset, already synchronised at the top
set_input_delay {*}$core_clock -max 425 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# scan chains
# In functional mode the top gives its own scan ports half a cycle (500 ps)
# outside, so each chain's pin carries those 500 ps and its chain's route at
# the top to the far slice, rounded up with 50 ps in hand: in the grade's
# routed top (close-1g-d2bb6b1) 168, 211, 233 and 162 ps from scan_in to
# scan_in[0] to [3], and 254, 261, 242 and 222 ps from scan_out[0] to [3]
# to scan_out. The 300 ps of the first budgets, set before the top had a
# scan port budget, left the far slice's chain heads 14.1 ps short in flat
# timing (flat-1g-d2bb6b1). scan_en is held in functional mode and timed
# in shift. The earliest arrival at a chain's pin is the same route at FF,
# well over 40 ps, so hold is timed from 40 ps and the slice pads no more
# delay ahead of the chain heads than the top's route leaves it short.
set_input_delay {*}$core_clock -max 300 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 725 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -max 775 [get_ports {scan_in[1]}]
set_input_delay {*}$core_clock -max 800 [get_ports {scan_in[2]}]
set_input_delay {*}$core_clock -max 725 [get_ports {scan_in[3]}]
set_input_delay {*}$core_clock -min 40 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 825 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -max 825 [get_ports {scan_out[1]}]
set_output_delay {*}$core_clock -max 800 [get_ports {scan_out[2]}]
set_output_delay {*}$core_clock -max 775 [get_ports {scan_out[3]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
