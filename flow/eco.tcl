# ECO on the routed database: output buffers, timing from extracted
# parasitics at SS and FF, threshold-voltage swaps, repair, and the router on
# the touched nets alone
source $::env(FLOW_DIR)/open.tcl

# The top routes with the slice's early LEF and times here against its final
# views. Both LEFs hold the outline and pins alone, so they must be equal.
if {[info exists ::env(EARLY_LEF)]} {
  if {[catch {exec cmp $::env(EARLY_LEF) $::env(FINAL_LEF)} message]} {
    error "eco: the slice's final LEF differs from the early one the top was routed with: $message"
  }
}

# The router can stop with DRT-1231 on a pin with no access point inside its
# worker's box, on a net the ECO did not touch (the slice, on the scan enable
# of a placement FIFO flop). The named pins' nets lose their wires, the
# router reads the design again and routes once more.
rename detailed_route detailed_route_once
proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 3} {incr round} {
    if {![catch {tee -variable output [list detailed_route_once {*}$args]} message]} {
      return
    }
    set names {}
    foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not} $output] {
      lappend names $name
    }
    if {![llength $names]} {
      error $message
    }
    foreach name [lsort -unique $names] {
      set term [expr {[string match PIN/* $name] ? [$block findBTerm [string range $name 4 end]] : [$block findITerm $name]}]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco: DRT-1231 names $name, which has no net"
      }
      set wire [[$term getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: route $round stopped with DRT-1231 on [join [lsort -unique $names] {, }], their nets route again"
    pin_access
  }
  error "eco: the router stopped with DRT-1231 three times"
}

set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach adjustment $::env(LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
set displacement {}
if {[info exists ::env(PLACE_DISPLACEMENT)]} {
  set displacement [list -max_displacement $::env(PLACE_DISPLACEMENT)]
}

proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Every net with a new, moved or resized cell on it loses its wires, so that
# the router draws it again; the rest keep theirs.
proc drop_touched_wires {block cells_before nets_before} {
  lassign [snapshot $block] cells_after nets_after
  set touched_cells {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      lappend touched_cells $name
    }
  }
  set touched_nets {}
  foreach name $touched_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] 1
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched_nets $name 1
    }
  }

  # The signal nets of each neighbour within the halo lose their wires too:
  # with them kept, the top's ECO route stopped with DRT-1231 (no access
  # point) on scan pins of flops beside new cells, on nets it had not touched.
  set halo 0
  if {[info exists ::env(ECO_NEIGHBOUR_HALO)]} {
    set halo [expr {round($::env(ECO_NEIGHBOUR_HALO) * [$block getDbUnitsPerMicron])}]
  }
  set neighbours 0
  if {$halo > 0 && [llength $touched_cells]} {
    set areas {}
    foreach name $touched_cells {
      set box [[$block findInst $name] getBBox]
      lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {$x1 < $ax0 || $x0 > $ax1 || $y1 < $ay0 || $y0 > $ay1} continue
        incr neighbours
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set touched_nets [$net getName] 1
          }
        }
        break
      }
    }
  }
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "eco: %d cells new, moved or resized, %d cells beside them, %d nets to route again" \
    [llength $touched_cells] $neighbours [dict size $touched_nets]]
  return [dict size $touched_nets]
}

proc route_again {passes} {
  detailed_route -output_drc $::env(REPORT_DIR)/12_eco_drc.rpt {*}$passes -verbose 1
  set antennas [check_antennas -report_file $::env(REPORT_DIR)/12_eco_antennas.txt]
  for {set round 0} {$antennas && $round < 3} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORT_DIR)/12_eco_drc.rpt {*}$passes -verbose 1
    set antennas [check_antennas -report_file $::env(REPORT_DIR)/12_eco_antennas.txt]
  }
}

# The router runs to its own end unless a pass count is given.
set passes {}
if {[info exists ::env(ECO_DROUTE_END_ITER)]} {
  set passes [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
}

# Output buffers, each beside its pin, so that no output meets logic
# directly. This edit comes before any extraction, which would drop the
# router's patches on the nets it leaves alone. Only the new buffers move.
set block [ord::get_db_block]
if {[info exists ::env(ECO_OUTPUT_BUFFERS)] && $::env(ECO_OUTPUT_BUFFERS)} {
  lassign [snapshot $block] cells_before nets_before
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  buffer_ports -outputs -buffer_cell $::env(PORT_BUFFER)
  detailed_placement {*}$displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
  drop_touched_wires $block $cells_before $nets_before
  # Congestion here is reported, not fatal, since the first route stands.
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT_DIR)/12_eco_buffers_congestion.rpt
  route_again $passes
}

# The routed database goes out first, and the repair below writes it again.
write_db $::env(OUTPUT)

# Parasitics of the routed database, one SPEF read for each corner. The
# extraction runs in a session of its own on a copy, because in this one it
# drops the router's patch wires, and the router then stopped on the broken
# nets (checkConnectivity break) once the repair had touched others.
proc extract {} {
  set copy $::env(LEVEL_DIR)/12_eco_extract.odb
  set spef $::env(LEVEL_DIR)/12_eco_extracted.spef
  write_db $copy
  exec env EXTRACT_INPUT=$copy EXTRACT_SPEF=$spef openroad -exit -no_init -no_splash \
    $::env(FLOW_DIR)/extract.tcl > $::env(LEVEL_DIR)/logs/12_eco_extract.log 2>@1
  file delete $copy
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract
set stage 12_eco_before
source $::env(FLOW_DIR)/report.tcl

# Threshold-voltage swaps keep each cell's footprint and pins, so the routed
# wires stand. They are chosen here on extracted parasitics and listed for
# the final stage, which applies them to the database as routed.
set db [ord::get_db]
set swaps {}
if {[info exists ::env(ECO_VT_SWAP)] && $::env(ECO_VT_SWAP)} {
  for {set round 0} {$round < 6} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 5 \
      -slack_max $::env(ECO_VT_MARGIN)]
    if {![llength $ends]} break
    set names [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL"} {
          dict set names [get_full_name $inst] 1
        }
      }
    }
    set round_swaps {}
    foreach name [dict keys $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} continue
      set faster [$db findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      lappend round_swaps [list $inst [$inst getMaster]]
      $inst swapMaster $faster
    }
    puts [format "eco: round %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" $round [llength $round_swaps] \
      [sta::worst_slack -max] [sta::worst_slack -min]]

    # A round that breaks hold is taken back, and the swaps end there.
    if {[sta::worst_slack -min] < 0} {
      foreach pair $round_swaps {
        [lindex $pair 0] swapMaster [lindex $pair 1]
      }
      puts [format "eco: round %d taken back, setup %.1f ps, hold %.1f ps" $round \
        [sta::worst_slack -max] [sta::worst_slack -min]]
      break
    }
    foreach pair $round_swaps {
      set inst [lindex $pair 0]
      lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    }
    if {![llength $round_swaps]} break
  }
}
# Hold misses left by the router: the gates and buffers on each failing
# path go one threshold voltage slower (SLVT to LVT, LVT to RVT) while
# setup keeps its margin. Flops stay as they are, because a slower flop
# needs more hold time at its own scan input, and so does the clock tree.
if {[info exists ::env(ECO_VT_HOLD)] && $::env(ECO_VT_HOLD)} {
  set slower_vt {SL L L R}
  for {set round 0} {$round < 6} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 5 \
      -slack_max $::env(ECO_VT_HOLD_MARGIN)]
    if {![llength $ends]} break
    set names [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL"} {
          dict set names [get_full_name $inst] 1
        }
      }
    }
    set round_swaps {}
    foreach name [dict keys $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base vt]} continue
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $base]} continue
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} continue
      set slower [$db findMaster ${base}_ASAP7_75t_[dict get $slower_vt $vt]]
      if {$slower eq "NULL"} continue
      lappend round_swaps [list $inst [$inst getMaster]]
      $inst swapMaster $slower
    }
    puts [format "eco: hold round %d, %d cells to a slower Vt, setup %.1f ps, hold %.1f ps" $round \
      [llength $round_swaps] [sta::worst_slack -max] [sta::worst_slack -min]]
    if {[sta::worst_slack -max] < $::env(ECO_VT_MARGIN)} {
      foreach pair $round_swaps {
        [lindex $pair 0] swapMaster [lindex $pair 1]
      }
      puts [format "eco: hold round %d taken back, setup %.1f ps, hold %.1f ps" $round \
        [sta::worst_slack -max] [sta::worst_slack -min]]
      break
    }
    foreach pair $round_swaps {
      set inst [lindex $pair 0]
      lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    }
    if {![llength $round_swaps]} break
  }

  # Paths left with nothing to slow get their capturing flop, or else the
  # nearest clock buffer above it, one Vt faster, each swap kept only if
  # its path gains, the worst hold does not fall and setup keeps its margin.
  # A faster flop needs less hold time, and a faster buffer clocks the flop
  # earlier. Slice 3's placement FIFO into the north channel's registers
  # missed so by 2.4 ps in flat timing, with every gate at RVT.
  set faster_vt {R L L SL}
  set tried [dict create]
  for {set round 0} {$round < 20} {incr round} {
    set leaf ""
    foreach end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 \
        -slack_max $::env(ECO_VT_HOLD_MARGIN)] {
      set capture [[$end pin] instance]
      if {$capture eq "NULL"} continue
      set clock_pin [[sta::sta_to_db_inst $capture] findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      # the capturing flop itself, then the nearest buffer up the tree
      set flop [sta::sta_to_db_inst $capture]
      if {![dict exists $tried [$flop getName]]
          && [regexp {^(SDFH.*)_ASAP7_75t_(R|L)$} [[$flop getMaster] getName] -> base vt]} {
        set leaf $flop
        break
      }
      set net [$clock_pin getNet]
      for {set level 0} {$level < 3 && $leaf eq ""} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set inst [$driver getInst]
        if {![dict exists $tried [$inst getName]]
            && [regexp {^(BUF.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} {
          set leaf $inst
        }
        set net [[$inst findITerm A] getNet]
      }
      if {$leaf ne ""} break
    }
    if {$leaf eq ""} break
    set end_pin [get_pins [get_full_name [$end pin]]]
    set end_before [$end slack]
    dict set tried [$leaf getName] 1
    set faster [$db findMaster ${base}_ASAP7_75t_[dict get $faster_vt $vt]]
    if {$faster eq "NULL"} continue
    set hold_before [sta::worst_slack -min]
    set master [$leaf getMaster]
    $leaf swapMaster $faster
    set end_after [[lindex [find_timing_paths -path_delay min -to $end_pin] 0] slack]
    if {$end_after > $end_before && [sta::worst_slack -min] >= $hold_before
        && [sta::worst_slack -max] >= $::env(ECO_VT_MARGIN)} {
      lappend swaps [list [$leaf getName] [$faster getName]]
      puts [format "eco: %s to %s, hold %.1f ps" [$leaf getName] [$faster getName] [sta::worst_slack -min]]
    } else {
      $leaf swapMaster $master
    }
  }
}

set stream [open [file rootname $::env(OUTPUT)]_swaps.txt w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream
puts "eco: [llength $swaps] cells swapped"

# Clock leaves that spread far. Routed and extracted, A's rebuilt slice had
# a leaf over 48 um of the die, from row flops down to two spare flops at
# its south edge, whose clock pins saw a 97 ps edge at TT against the 60 ps
# limit, and a gated leaf of 36 um gave 73.6 ps. A leaf whose sinks span
# more than ECO_LEAF_SPAN um (width plus height) is cut in two along its
# longer side, and the half farther from its buffer gets a buffer of its
# own at its centre, on the same parent net.
proc wide_clock_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        set sinks {}
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} continue
    lassign [[$driver getInst] getLocation] x y
    set xs [concat $x [lmap sink $sinks {lindex $sink 1}]]
    set ys [concat $y [lmap sink $sinks {lindex $sink 2}]]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height > $limit * $dbu} {
      lappend found [list $net $sinks [expr {$width >= $height ? 1 : 2}]]
    }
  }
  return $found
}

proc split_clock_leaf {net sinks index} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  set far ""
  set far_distance -1
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far [list $group $x $y]
      set far_distance $distance
    }
  }
  lassign $far group x y
  set name [$driver getName]_split
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block [$net getName]_split]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  puts [format "eco: clock leaf %s cut, %d of its %d sinks to %s" [$net getName] [llength $group] [llength $sinks] $name]
}

set wide_leaves {}
if {[info exists ::env(ECO_LEAF_SPAN)]} {
  set wide_leaves [wide_clock_leaves $::env(ECO_LEAF_SPAN)]
}

# Cells and connections before the repair
lassign [snapshot $block] cells_before nets_before

# Slack in ps, as the margins
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
set changed 0
# With ECO_REPAIR=0 the stage only times and reports the routed database.
set repair 1
if {[info exists ::env(ECO_REPAIR)]} {
  set repair $::env(ECO_REPAIR)
}
if {!$repair} {
  puts "eco: repair is off, the figures above stand"
} elseif {[llength $wide_leaves] || $setup_before < $::env(SETUP_MARGIN) || $hold_before < $::env(HOLD_MARGIN)} {
  global_route -start_incremental
  foreach leaf $wide_leaves {
    split_clock_leaf {*}$leaf
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
  # Hold takes delay cells, which the flow bars elsewhere, once setup is done.
  if {[info exists ::env(ECO_HOLD_CELLS)]} {
    unset_dont_use $::env(ECO_HOLD_CELLS)
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

  # New and resized cells keep a site clear on each side. Abutted to the
  # scan pins of two flops, new hold cells left those pins without an access
  # point (DRT-1231), whether or not their nets were routed again.
  if {[info exists ::env(ECO_PADDING)]} {
    set changed_cells {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells_before $name]
          || [lindex [dict get $cells_before $name] 3] ne [[$inst getMaster] getName]} {
        lappend changed_cells $name
      }
    }
    if {[llength $changed_cells]} {
      set_placement_padding -instances [lmap name $changed_cells {sta::find_instance $name}] -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
    }
    puts "eco: [llength $changed_cells] new or resized cells padded"
  }

  # Only new and resized cells move in legalization.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq $state} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement {*}$displacement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  global_connect

  set changed [drop_touched_wires $block $cells_before $nets_before]
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT_DIR)/12_eco_congestion.rpt
}

if {$changed} {
  route_again $passes
  write_db $::env(OUTPUT)
  # Timing of the result, from a fresh extraction
  extract
} else {
  puts "eco: nothing repaired, the database as routed"
}
set stage 12_eco
source $::env(FLOW_DIR)/report.tcl
