# rre_top, scan shift

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# Hold scan_en high in shift, so that every clock gate is open and every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rre_top_common.sdc]
