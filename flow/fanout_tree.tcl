# Buffer tree for a net of thousands of loads
# Repair buffers scan_en in the strip as a chain of some 60 stages, 1.6 ns
# long. Here its loads are grouped on a grid, one buffer a cell, and the
# buffers again on a coarser grid, so every load sees a few stages.
proc fanout_tree {net_name buffer_cell pitches} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "fanout tree: no net $net_name"
  }

  # Earlier repair buffers on the net go first. An empty list would make
  # remove_buffers strip every buffer of the design.
  set old {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend old [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $old]} {
    remove_buffers {*}$old
  }
  puts "fanout tree: [llength $old] buffers taken off $net_name"

  set level 0
  foreach pitch $pitches {
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set key [list [expr {int($x / ($pitch * $dbu))}] [expr {int($y / ($pitch * $dbu))}]]
      dict lappend groups $key $iterm
    }
    set count 0
    dict for {key iterms} $groups {
      if {[llength $iterms] < 3} continue
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / double([llength $iterms] * $dbu)}]
      set y [expr {$sum_y / double([llength $iterms] * $dbu)}]
      set name ${net_name}_tree${level}_$count
      insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      incr count
    }
    puts "fanout tree: $net_name level $level, $count buffers on a $pitch um grid"
    incr level
  }
}
