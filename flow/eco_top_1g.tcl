# The grade top's ECO: flow/eco_1g.tcl after a balance of the slices' clocks

# The top's tree balances the slices against the strip at the clock tree
# stage on estimated wires. Routed and extracted, the grade's top clocked its
# own registers 13.8 ps after the slices' at SS on average (19.6 ps after
# the east pair, 8.1 ps after the west pair), so the mean over every
# register of the die, which flat timing counts the ports from, came 10.4 ps
# ahead of the top's own mean (flat-1g-d2bb6b1). Here, on extracted
# parasitics, the buffers that clock the slices alone go one Vt slower, one
# at a time, while that brings each slice's registers nearer the top's mean
# at SS and FF. A slice's registers are its clock pin's arrival and the mean
# latency behind the pin that its final view gives. The swaps join the ECO's
# list for the final stage.
proc eco_balance {} {
  set block [ord::get_db_block]
  set latency [dict create]
  foreach pair $::env(ECO_SLICE_LATENCY) {
    lassign [split $pair =] corner path
    set stream [open $path]
    dict set latency $corner [sta::time_ui_sta [string trim [read $stream]]]
    close $stream
  }
  set slice_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rre_slice"} {
      lappend slice_pins [$inst findITerm clk]
    }
  }
  if {[llength $slice_pins] != 4} {
    error "eco: [llength $slice_pins] slices found, not 4"
  }

  # The top's registers' mean (slices and SRAMs are macros, left out)
  lassign [::clock_arrival::measure clk] name pins top_means
  foreach corner [dict keys $latency] {
    if {![dict exists $top_means $corner]} {
      error "eco: no mean clock arrival at $corner"
    }
  }

  # Each slice's registers against that mean, in ps at each corner, and the
  # sum of their distances from it
  proc offsets {slice_pins latency top_means} {
    sta::worst_slack_cmd max
    set found [dict create]
    foreach iterm $slice_pins {
      set pin [sta::find_pin "[[$iterm getInst] getName]/clk"]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
      dict for {corner time} $latency {
        dict set found [[$iterm getInst] getName] $corner \
          [sta::time_sta_ui [expr {[dict get $arrival $corner] + $time - [dict get $top_means $corner]}]]
      }
    }
    return $found
  }
  proc distance {found} {
    set sum 0.0
    dict for {slice corners} $found {
      dict for {corner offset} $corners {
        set sum [expr {$sum + abs($offset)}]
      }
    }
    return $sum
  }

  # Buffers whose fanout, through further buffers, reaches slice clock pins
  # and nothing else
  set slice_names [lmap iterm $slice_pins {[$iterm getInst] getName}]
  proc slices_only {net slice_names} {
    set reached 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] in $slice_names} {
        incr reached
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} { return 0 }
        set below [slices_only [$out getNet] $slice_names]
        if {!$below} { return 0 }
        incr reached $below
      } else {
        return 0
      }
    }
    return $reached
  }
  set candidates [dict create]
  foreach iterm $slice_pins {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || ![slices_only $net $slice_names]} break
      set out [$inst findITerm Y]
      if {![slices_only [$out getNet] $slice_names]} break
      dict set candidates [$inst getName] $inst
      set net [[$inst findITerm A] getNet]
    }
  }

  set slower_vt {SL L L R}
  set db [ord::get_db]
  set found [offsets $slice_pins $latency $top_means]
  set cost [distance $found]
  puts [format "eco: balance, %d buffers clock the slices alone; slices against the top's mean (ps): %s" \
    [dict size $candidates] $found]
  for {set round 0} {$round < 20} {incr round} {
    set best ""
    set best_cost $cost
    dict for {name inst} $candidates {
      set master [$inst getMaster]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} continue
      set slower [$db findMaster ${base}_ASAP7_75t_[dict get $slower_vt $vt]]
      if {$slower eq "NULL"} continue
      $inst swapMaster $slower
      set trial [distance [offsets $slice_pins $latency $top_means]]
      $inst swapMaster $master
      if {$trial < $best_cost - 0.5} {
        set best [list $inst $slower]
        set best_cost $trial
      }
    }
    if {$best eq ""} break
    lassign $best inst slower
    $inst swapMaster $slower
    lappend ::swaps [list [$inst getName] [$slower getName]]
    set cost $best_cost
    puts [format "eco: balance, %s to %s" [$inst getName] [$slower getName]]
  }
  puts [format "eco: balance done; slices against the top's mean (ps): %s" [offsets $slice_pins $latency $top_means]]

  # Scan inputs into the slices
  # These ports reach a slice's chain head with no top register between,
  # and the slice's view times its input without OCV. Flat timing of the
  # grade read these paths up to 64 ps worse than the views (flat-1g-17f4201),
  # so the ECO times them against a larger input delay than the SDC gives,
  # and the repair below buffers them to it.
  if {[info exists ::env(ECO_SCAN_IN_DELAY)]} {
    lassign $::env(ECO_SCAN_IN_DELAY) delay ports
    set_input_delay {*}[at_mean_arrival clk] -max $delay [get_ports $ports]
    puts "eco: [llength [get_ports $ports]] scan inputs timed at $delay ps"
  }
}

# Hold repair at the top keeps a setup margin. With the 17 ps hold margin
# alone, a delay cell on place3_ready's path took sign-off's setup to
# -1.5 ps at SS (close2-1g-5191a71).
rename repair_timing repair_timing_base
proc repair_timing {args} {
  if {"-hold" in $args} {
    lappend args -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
  }
  repair_timing_base {*}$args
}

source $::env(FLOW_DIR)/eco_1g.tcl
