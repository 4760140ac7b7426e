# rre_top for the implementation flow

create_clock -name clk -period 1250 [get_ports clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# scan_en is left free here, so that the flow times and repairs the shift paths as well. Sign-off holds it by case analysis in each mode.

source [file join [file dirname [info script]] rre_top_common.sdc]
