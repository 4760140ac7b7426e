# B's metal-only ECO on A's final slice: spares rewired, touched nets routed again
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach adjustment $::env(LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}

# Every cell and its place, to show afterwards that none moved
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places $block]

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Rewiring from the spare list. A net gains or loses a pin here, and each
# such net loses its wires for the router.
global_route -start_incremental
set touched [dict create]
set stream [open $::env(ECO_REWIRE)]
set commands [split [string trim [read $stream]] "\n"]
close $stream
# Names keep the database's escapes, so each line is split on spaces, not
# read as a Tcl list.
foreach command $commands {
  set fields [split $command " "]
  switch [lindex $fields 0] {
    create {
      set net [odb::dbNet_create $block [lindex $fields 1]]
      $net setSigType SIGNAL
      dict set touched [lindex $fields 1] 1
    }
    connect {
      lassign $fields - inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: no pin $inst_name/$pin"
      }
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      set net [find_net $block $net_name]
      $iterm connect $net
      dict set touched $net_name 1
    }
    default {
      error "eco: cannot read rewiring line '$command'"
    }
  }
}

# Antenna diodes and fill stay as they are, and the router sees only the
# touched nets as open.
set rerouted 0
foreach name [dict keys $touched] {
  set net [find_net $block $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [llength $commands] rewiring steps, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/12_eco_b_congestion.rpt

set passes 2
if {[info exists ::env(ECO_DROUTE_END_ITER)]} {
  set passes $::env(ECO_DROUTE_END_ITER)
}
detailed_route -output_drc $::env(REPORT_DIR)/12_eco_b_drc.rpt -droute_end_iter $passes -verbose 1
set antennas [check_antennas -report_file $::env(REPORT_DIR)/12_eco_b_antennas.txt]
puts "eco: $antennas antenna violations after routing"

# No cell is added, removed or moved.
set places_after [cell_places $block]
set moved 0
dict for {name state} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $state} {
    puts "eco: cell $name moved, changed or removed"
    incr moved
  }
}
dict for {name state} $places_after {
  if {![dict exists $places_before $name]} {
    puts "eco: cell $name added"
    incr moved
  }
}
if {$moved} {
  error "eco: $moved cells differ from A's placement"
}
puts "eco: no cell moved, added or removed"

# Fill is already in place from A, so this adds nothing unless a gap opened.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set places_filled [cell_places $block]
if {[dict size $places_filled] != [dict size $places_after]} {
  error "eco: fill added [expr {[dict size $places_filled] - [dict size $places_after]}] cells"
}

# The database, DEF and netlist go out before extraction, which drops the
# router's patches.
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set stage 12_final_b
source $::env(FLOW_DIR)/report.tcl
report_checks -path_delay max -through [get_pins -of_objects [get_cells spare_*]] -group_path_count 10 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/12_final_b_spares.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/12_final_b_hold.txt
