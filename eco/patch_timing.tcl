# Timing of a patch before routing: the base slice before and after its
# spares are rewired, every net by placement parasitics
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set report [open $::env(OUTPUT) w]

proc worst {label} {
  global report
  estimate_parasitics -placement
  foreach corner {SS FF} {
    puts $report [format "%-8s %s setup %8.1f ps  hold %8.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

# Base
worst base

# Patched
source eco/rewire.tcl
puts $report "rewired: [llength $commands] steps, [dict size $touched] nets"
worst patched

# The patch's own paths, and the length of each touched net
set spares [get_cells [lmap line [split [string trim [read [open $::env(ECO_SPARES)]]] "\n"] {
  if {[string match spare,* $line]} { continue }
  lindex [split $line ,] 0
}]]
foreach corner {SS FF} {
  foreach check {max min} {
    puts $report "\n$corner $check, through the patch's spares"
    sta::redirect_string_begin
    report_checks -corner $corner -path_delay $check -through [get_pins -of_objects $spares] -fields {slew cap} -digits 1
    puts $report [sta::redirect_string_end]
  }
}
puts $report "\nnet length (half perimeter of its pins, um)"
dict for {name -} $touched {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 1} {
    set dbu [$block getDbUnitsPerMicron]
    set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    puts $report [format "%-28s %3d pins %7.1f" $name [llength $xs] $length]
  }
}
close $report
