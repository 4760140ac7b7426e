# rre_slice, functional mode

create_clock -name clk -period 1000 [get_ports clk]

# Hold scan_en low in functional mode, so that every clock gate follows its enable and every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rre_slice_common.sdc]
