# B's synthesized netlist as a database, for the cone search
source $::env(FLOW_DIR)/open.tcl
write_db $::env(OUTPUT)
