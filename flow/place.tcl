# Repair and legal placement
source $::env(FLOW_DIR)/open.tcl

# Repair buffers on long wires may land over a slice, far from any row.
set displacement {}
if {[info exists ::env(PLACE_DISPLACEMENT)]} {
  set displacement [list -max_displacement $::env(PLACE_DISPLACEMENT)]
}

# High-fanout nets as trees, ahead of repair
source $::env(FLOW_DIR)/fanout_tree.tcl
foreach net $::env(FANOUT_TREE_NETS) {
  fanout_tree $net $::env(FANOUT_TREE_BUFFER) $::env(FANOUT_TREE_PITCHES)
}

# A buffer at every data input, beside its pin, so that no port meets logic
# directly. buffer_ports passes over inputs under case analysis, so each is
# buffered here by hand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set sinks [$net getITerms]
  if {![llength $sinks]} continue
  if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers -location $location
  incr port_buffers
}
puts "place: $port_buffers input ports buffered"

# A buffer at every output that a buffer or tie cell does not drive already,
# placed at its pin by buffer_ports. The nets that have one are held while
# it runs.
set held {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|TIE)} [[[$iterm getInst] getMaster] getName]]} {
      lappend held $net
      $net setDoNotTouch 1
    }
  }
}
set cells_before [llength [$block getInsts]]
buffer_ports -outputs -buffer_cell $::env(PORT_BUFFER)
foreach net $held {
  $net setDoNotTouch 0
}
puts "place: [expr {[llength [$block getInsts]] - $cells_before}] output ports buffered"
# Every setup repair from here on skips buffer removal, which would take the
# port buffers out again. Holding them by dont_touch instead stops hold
# repair on the port nets (RSZ-3009).

estimate_parasitics -placement
repair_design
detailed_placement {*}$displacement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
detailed_placement {*}$displacement
check_placement

# repair buffers come without supply connections
global_connect

estimate_parasitics -placement
set stage 9_place
source $::env(FLOW_DIR)/report.tcl

write_db $::env(OUTPUT)
