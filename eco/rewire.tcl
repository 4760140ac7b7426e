# Rewiring from the spare list into the open block; the touched nets are left in $touched
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# A net gains or loses a pin here, and each such net loses its wires for
# the router.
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
