# Timing, area and cell mix of the current stage
set report_file $::env(REPORT_DIR)/${stage}.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Cell mix, fill and taps apart
set cells 0
set taps 0
set slvt 0
set flops 0
set buffers 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILL* $name] && ![string match DECAP* $name]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { incr slvt }
    if {[string match SDFH* $name]} { incr flops }
    if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set out [open $report_file w]
puts $out [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $out [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $out [format "utilization_pct %.1f" $utilization]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out "cells $cells"
puts $out "flops $flops"
puts $out "buffers $buffers"
puts $out "taps $taps"
puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $out [format "setup_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] / 1e-9}]]
puts $out [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] / 1e-9}]]

# Setup at the slow corner and hold at every corner, once both are loaded
if {[info exists ::env(CORNERS)]} {
  foreach corner $::env(CORNERS) {
    puts $out [format "setup_wns_%s_ns %.3f" $corner [expr {[sta::worst_slack -corner $corner -max] / 1000.0}]]
    puts $out [format "setup_tns_%s_ns %.3f" $corner [expr {[sta::total_negative_slack -corner $corner -max] / 1000.0}]]
    puts $out [format "hold_wns_%s_ns %.3f" $corner [expr {[sta::worst_slack -corner $corner -min] / 1000.0}]]
    puts $out [format "hold_tns_%s_ns %.3f" $corner [expr {[sta::total_negative_slack -corner $corner -min] / 1000.0}]]
  }
}
close $out
puts [exec cat $report_file]

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/${stage}_paths.txt
