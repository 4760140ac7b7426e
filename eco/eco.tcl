# B's metal-only ECO on A's final slice: spares rewired, touched nets left open for the router
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]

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
  error "eco: $moved cells differ from A's placement"
}
puts "eco: no cell moved, added or removed"

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
