# Clock gates moved down the register tree to match its latency

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock gates: no timing pin $name"
  }
  set times {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    lappend times [dict get $corners $::env(BALANCE_CORNER)]
  }
  return [expr {[lindex $times 0] * 1e12}]
}

# Flop clock pins and buffers below a net, through buffers only
proc tree_below {net flops_name buffers_name} {
  upvar $flops_name flops $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend buffers [$iterm getInst]
      tree_below [[[$iterm getInst] findITerm Y] getNet] flops buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [$master getName]]} {
      lappend flops $iterm
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# With -clk_nets the tree builder leaves each gate where it stands, so its
# flops run early (297 against 408 ps in the strip). The gate's clock pin
# moves to the tree buffer whose arrival, plus the gate and its own branch,
# best meets the mean of the ungated flops, counting 0.5 ps for each micron
# of new wire.
proc balance_clock_gates {root} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set flops {}
  set buffers {}
  tree_below $root flops buffers
  if {![llength $flops]} {
    error "clock gates: no flop below [$root getName]"
  }
  set flop_mean [mean [lmap iterm $flops {pin_arrival $iterm}]]
  set candidates {}
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    lappend candidates [list [[$buffer findITerm Y] getNet] [pin_arrival [$buffer findITerm Y]] $x $y]
  }
  puts [format "clock gates: %d flops on %s at %.1f ps" [llength $flops] [$root getName] $flop_mean]

  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set input [$gate findITerm CLK]
    set gated_flops {}
    set gated_buffers {}
    tree_below [[$gate findITerm GCLK] getNet] gated_flops gated_buffers
    if {![llength $gated_flops]} continue
    set through [expr {[mean [lmap iterm $gated_flops {pin_arrival $iterm}]] - [pin_arrival $input]}]
    set target [expr {$flop_mean - $through}]

    lassign [$gate getLocation] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      set cost [expr {abs($arrival - $target) + 0.5 * $distance / double($dbu)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
        set best_distance $distance
      }
    }
    set before [expr {[pin_arrival $input] + $through}]
    $input disconnect
    $input connect $best
    puts [format "clock gates: %s from %.1f to about %.1f ps, on %s %.1f um away" [$gate getName] \
      $before [expr {$best_arrival + $through}] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
  estimate_parasitics -placement
}
