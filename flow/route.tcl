# Global route with repair, antennas, then detailed route
source $::env(FLOW_DIR)/open.tcl

set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach adjustment $::env(LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}

# Repair buffers on long wires may land over a slice, far from any row.
set displacement {}
if {[info exists ::env(PLACE_DISPLACEMENT)]} {
  set displacement [list -max_displacement $::env(PLACE_DISPLACEMENT)]
}

# Global route, which must leave no overflow
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/11_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics, each round routed again in full: the
# incremental router stopped with GRT-0183 (heap underflow) on a net of
# u_merge beside a moved cell, in whichever order it was started.
repair_design
detailed_placement {*}$displacement
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/11_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement {*}$displacement
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/11_congestion_timing.rpt
check_placement

estimate_parasitics -global_routing
set stage 11_groute
source $::env(FLOW_DIR)/report.tcl

# Antennas by diodes before detailed route
if {[check_antennas]} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement
}

# Detailed route to the router's own end, with a diode round for whatever
# antennas remain
set passes {}
if {[info exists ::env(DROUTE_END_ITER)]} {
  set passes [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $::env(REPORT_DIR)/11_route_drc.rpt {*}$passes -verbose 1
set antennas [check_antennas -report_file $::env(REPORT_DIR)/11_antennas.txt]
for {set round 0} {$antennas && $round < 3} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORT_DIR)/11_route_drc.rpt {*}$passes -verbose 1
  set antennas [check_antennas -report_file $::env(REPORT_DIR)/11_antennas.txt]
}

write_db $::env(OUTPUT)
