# Slice views for the top: LEF once, Liberty for one corner a session
set_thread_count $::env(THREADS)
read_db $::env(INPUT)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(CORNER)
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}

# The view leaves out the SDC's outside driver, because write_timing_model
# would count it into every arc, clock included, and the top gives each
# slice input a driver of its own.
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  set_wire_rc -clock -layer $::env(CLOCK_LAYER)
  estimate_parasitics -placement
}

write_timing_model -library_name rre_slice_$corner $::env(ABSTRACT_DIR)/rre_slice_$corner.lib

# Mean clock arrival at the registers from the clock pin (ps), which the top's
# tree adds to each slice pin to balance the slices against the strip
set latency [open $::env(ABSTRACT_DIR)/rre_slice_${corner}_latency.txt w]
puts $latency [format "%.1f" [mean_clock_arrival clk]]
close $latency

# write_timing_model keeps the latest path from the clock to each output, so
# the top would read hold from it 245 ps late. An early copy moves each
# output's clock arcs to its earliest arrival, without OCV as in the view,
# and the top's flow times hold with it.
unset_timing_derate
set arrival [file join $::env(ABSTRACT_DIR) rre_slice_${corner}_arrival]
report_checks -path_delay min -from [all_registers -clock_pins] -to [all_outputs] \
  -group_path_count 100000 -endpoint_path_count 1 -format end > ${arrival}_min.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_outputs] \
  -group_path_count 100000 -endpoint_path_count 1 -format end > ${arrival}_max.txt
exec python3 $::env(FLOW_DIR)/early_view.py $::env(ABSTRACT_DIR)/rre_slice_$corner.lib \
  ${arrival}_min.txt ${arrival}_max.txt $::env(ABSTRACT_DIR)/rre_slice_${corner}_early.lib
# The LEF's obstructions cover the outline up to M4, with a window round
# each pin, so that the LEF follows the outline and pins alone and is the
# same from every stage after the pins. The M5 cover goes to a file of its
# own, for the top to lay as routing blockages (flow/abstract_obs.py).
if {$corner eq "SS"} {
  set shapes $::env(ABSTRACT_DIR)/rre_slice_shapes.lef
  write_abstract_lef $shapes
  exec $::env(PYTHON_KLAYOUT) $::env(FLOW_DIR)/abstract_obs.py $shapes $::env(ABSTRACT_DIR)/rre_slice.lef \
    $::env(ABSTRACT_TOP_LAYER) $::env(ABSTRACT_WINDOW) $::env(ABSTRACT_COVER_LAYER) $::env(ABSTRACT_DIR)/rre_slice_cover.txt
  file delete $shapes
}
