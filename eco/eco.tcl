# Metal-only ECO on the previous stepping's final slice: spares rewired, and
# the touched nets routed again by the whole slice's router, which may move
# neighbouring wires on M1 to M5 but no cell
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach adjustment $::env(LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
# The global router keeps the base's routes and gives new guides only to the nets
# whose pins change below.
global_route -start_incremental

# Every cell and its place, to show afterwards that none moved
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places $block]

source eco/rewire.tcl

set list_stream [open $::env(ECO_TOUCHED) w]
foreach name [dict keys $touched] {
  set net [find_net $block $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list_stream [$net getName]
}
close $list_stream
puts "eco: [llength $commands] rewiring steps, [dict size $touched] nets to route again"

# No cell is added, removed or moved.
set places_after [cell_places $block]
set moved 0
dict for {name state} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $state} {
    puts "eco: cell $name moved, changed or removed"
    incr moved
  }
}
if {[dict size $places_after] != [dict size $places_before]} {
  puts "eco: [expr {[dict size $places_after] - [dict size $places_before]}] cells added"
  incr moved
}
if {$moved} {
  error "eco: $moved cells differ from the base's placement"
}
puts "eco: no cell moved, added or removed"

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/12_eco_$::env(STEPPING)_congestion.rpt
# The router runs to its own end unless a pass count is given.
set passes {}
if {[info exists ::env(ECO_DROUTE_END_ITER)]} {
  set passes [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
}
set markers_file $::env(REPORT_DIR)/12_eco_$::env(STEPPING)_drc.rpt
detailed_route -output_drc $markers_file {*}$passes -verbose 1
set markers 0
if {[file exists $markers_file]} {
  set stream [open $markers_file]
  foreach line [split [read $stream] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $stream
}
puts "eco: $markers router markers after routing"

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
