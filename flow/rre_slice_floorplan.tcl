# Slice outline from the synthesized area
source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core at the target utilization, taps included
set site_width 0.054
set row_height 0.27
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
  set core_width [expr {sqrt($core_area / $aspect)}]
  set core_height [expr {$core_width * $aspect}]
  set rows [expr {ceil($core_height / $row_height)}]
  set taps_per_row [expr {ceil($core_width / $::env(TAP_PITCH)) + 2}]
  set tap_total [expr {$rows * $taps_per_row * $tap_area}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: %.1f%% of the core gives %.3f x %.3f um" $::env(CORE_UTILIZATION) $core_width $core_height]

# The outline is frozen with the RTL, and later RTL changes only move the
# utilization it gives.
if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
  puts [format "floorplan: frozen core, %.2f%% utilization" \
    [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]
}

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area $tap_total]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(OUTPUT)
