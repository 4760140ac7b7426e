# Repair and legal placement
source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
check_placement

# repair buffers come without supply connections
global_connect

estimate_parasitics -placement
set stage 9_place
source $::env(FLOW_DIR)/report.tcl

write_db $::env(OUTPUT)
