# Hand-off views of a level: abstract LEF once, Liberty one corner a session
set_thread_count $::env(THREADS)
read_db $::env(INPUT)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(CORNER)
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}

# The integrator gives every input its own driver, so the view leaves the
# SDC's outside driver out of its arcs.
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell

read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEW_DIR)/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $::env(VIEW_DIR)/$::env(DESIGN).lef
}
