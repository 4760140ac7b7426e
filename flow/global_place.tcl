# Global placement, timing driven
source $::env(FLOW_DIR)/open.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$::env(GPLACE_OPTIONS)

write_db $::env(OUTPUT)
