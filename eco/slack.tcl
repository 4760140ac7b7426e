# Setup slack at every register output of the base layout, for the taps of the cone search
source $::env(FLOW_DIR)/open.tcl

read_spef $::env(ECO_BASE_SPEF)
set_propagated_clock [all_clocks]

set stream [open $::env(OUTPUT) w]
foreach pin [get_pins -hierarchical */QN] {
  puts $stream "[get_full_name $pin] [get_property $pin slack_max]"
}
close $stream
