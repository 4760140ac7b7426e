# Slice views for the top: LEF once, Liberty for one corner a session
set_thread_count $::env(THREADS)
read_db $::env(INPUT)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(CORNER)
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}

# The top gives every slice input its own driver, so the view must not
# count the SDC's outside driver into each arc as well.
read_sdc $::env(SDC_FILE)
set_drive 0 [all_inputs]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name rre_slice_$corner $::env(ABSTRACT_DIR)/rre_slice_$corner.lib
# Obstructions follow the block's own shapes, so that the top's M6 straps
# can drop vias onto the M5 supply pins.
if {$corner eq "SS"} {
  write_abstract_lef $::env(ABSTRACT_DIR)/rre_slice.lef
}
