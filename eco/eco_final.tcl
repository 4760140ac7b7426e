# A later stepping's slice after its ECO routing: fill, supplies, database, netlist, parasitics and reports
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set antennas [check_antennas -report_file $::env(REPORT_DIR)/12_eco_$::env(STEPPING)_antennas.txt]
puts "eco: $antennas antenna violations after routing"

# Fill is already in place from A, so this adds nothing unless a gap opened.
set cells_before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: fill added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}

# The database, DEF and netlist go out before extraction, which drops the
# router's patches.
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set stage 12_final_$::env(STEPPING)
source $::env(FLOW_DIR)/report.tcl
report_checks -path_delay max -through [get_pins -of_objects [get_cells spare_*]] -group_path_count 10 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/12_final_$::env(STEPPING)_spares.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/12_final_$::env(STEPPING)_hold.txt
