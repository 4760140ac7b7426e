# Repair and legal placement
source $::env(FLOW_DIR)/open.tcl

# High-fanout nets as trees, ahead of repair
source $::env(FLOW_DIR)/fanout_tree.tcl
foreach net $::env(FANOUT_TREE_NETS) {
  fanout_tree $net $::env(FANOUT_TREE_BUFFER) $::env(FANOUT_TREE_PITCHES)
}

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
