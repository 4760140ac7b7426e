# rre_top, functional mode

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# Hold scan_en low in functional mode, so that every clock gate follows its enable and every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rre_top_common.sdc]
