# Whole-die check of a routed level, for the ECO stage

# The router's count at the end of a route can leave out a marker that its
# checker finds on the whole die: the grade's first top routed to 0 and kept
# an M3 corner spacing. Here the checker runs on the routed die, the nets of
# each marker lose their wires, and the router's copy of the design is read
# again, for the caller to route them once more. The checker works in tiles
# of 7 by 7 gcells and reports false markers where shapes cross a tile's
# edge, so a marker within 0.1 um of an edge is left to sign-off. Returns the
# number of nets that lost their wires.
proc eco_unroute_marked_nets {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block getGCellGrid] getGridPatternX 0] x_origin x_count x_step
  lassign [[$block getGCellGrid] getGridPatternY 0] y_origin y_count y_step
  set margin [expr {round(0.1 * $dbu)}]

  # The die is checked in four strips, because the checker on the whole top
  # took 27.7 GB and a strip at a time 12.3 GB. Each strip's report gives a
  # marker as a type, a line of sources and a box.
  set die [$block getDieArea]
  set text ""
  for {set strip 0} {$strip < 4} {incr strip} {
    set y0 [expr {[$die yMin] + [$die dy] * $strip / 4}]
    set y1 [expr {[$die yMin] + [$die dy] * ($strip + 1) / 4}]
    drt::check_drc -box [list [$die xMin] $y0 [$die xMax] $y1] -output_file $report.$strip -marker_name eco_check
    set stream [open $report.$strip]
    append text [read $stream]
    close $stream
    file delete $report.$strip
  }
  set stream [open $report w]
  puts -nonewline $stream $text
  close $stream
  set lines [split $text "\n"]
  set nets [dict create]
  set markers 0
  set edge_markers 0
  set sources {}
  foreach line $lines {
    if {[string match "*srcs:*" $line]} {
      set sources [regexp -all -inline {net:\S+} $line]
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
    set edge 0
    foreach {low high origin step} [list $x0 $x1 $x_origin $x_step $y0 $y1 $y_origin $y_step] {
      set low [expr {round($low * $dbu) - $origin - $margin}]
      set high [expr {round($high * $dbu) - $origin + $margin}]
      set tile [expr {7 * $step}]
      if {$low / $tile != $high / $tile || $low % $tile == 0} {
        set edge 1
      }
    }
    if {$edge} {
      incr edge_markers
      continue
    }
    incr markers
    foreach source $sources {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }

  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "eco: %d markers on the routed die, %d more on the checker's tile edges, %d nets lose their wires" \
    $markers $edge_markers [dict size $nets]]
  if {[dict size $nets]} {
    pin_access
  }
  return [dict size $nets]
}
