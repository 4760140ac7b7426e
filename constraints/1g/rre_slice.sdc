# rre_slice for the implementation flow

create_clock -name clk -period 1000 [get_ports clk]

# scan_en is left free here, so that the flow times and repairs the shift paths as well. Sign-off holds it by case analysis in each mode.

source [file join [file dirname [info script]] rre_slice_common.sdc]

# Nets that the router lengthens pass sign-off's 320 ps limit, so the flow
# repairs to 250 ps.
set_max_transition 250 [current_design]
