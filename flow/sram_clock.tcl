# SRAM clock pins on buffers of their own

# Each SRAM's clock pins hang on a buffer of their own beside them, driven
# from the net above the nearest leaf of the register tree, so that the
# SRAM meets the flops' insertion delay. Hung on the leaf itself, the two
# pins and their wire took the leaf to 85 ps of slew at TT.
proc sram_clock_buffers {sram_pins leaves buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set by_sram [dict create]
  foreach iterm $sram_pins {
    dict lappend by_sram [[$iterm getInst] getName] $iterm
  }
  dict for {name iterms} $by_sram {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]

    set inst [odb::dbInst_create $block $master clkbuf_sram_$name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $parent
    [$inst findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    puts [format "cts: %s clocked by %s from %s, beside leaf %s %.1f um away" $name [$inst getName] \
      [$parent getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
  }
}
