# The grade slice's ECO: flow/eco_1g.tcl after a pull-in of its latest port registers

# Sign-off holds every port register's clock within 50 ps of their mean at
# SS. The slice's gated trees are built from sink clusters on estimated
# wires, and routed and extracted one register behind the merge's hold gate
# came 52.2 ps after the mean (u_merge/hold_row[14]_reg). Here, on extracted
# parasitics, the nearest clock buffer above the latest port register goes
# one Vt faster, one at a time, while its register comes more than
# ECO_PORT_SPREAD ps after the mean. A swap stays only if that register
# gains and setup keeps its margin or its value before. Hold may lose up to ECO_PORT_HOLD_LOSS
# ps below zero, which the repair below mends: these registers head and end
# scan chains, whose short shift paths set the worst hold before repair.
# The swaps join the ECO's list for the final stage.
proc eco_balance {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set corner SS
  sta::worst_slack_cmd max

  # Port registers: flops behind an input or ahead of an output, the chains'
  # first and last flops included. The reset and scan enable reach every
  # flop, so they are left out.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n scan_en}} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [$path pin]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path startpoint]
  }
  set names [dict create]
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst findITerm CLK] eq "NULL"} continue
    dict set names [$db_inst getName] $db_inst
  }
  if {![dict size $names]} {
    error "eco: no port register found"
  }

  proc arrivals {names corner} {
    sta::worst_slack_cmd max
    set found [dict create]
    dict for {name inst} $names {
      set pin [sta::find_pin "$name/CLK"]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
      dict set found $name [expr {[dict get $arrival $corner] * 1e12}]
    }
    return $found
  }

  proc latest {found} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $found]] / double([dict size $found])}]
    set worst ""
    set worst_time -1e9
    dict for {name time} $found {
      if {$time > $worst_time} {
        set worst $name
        set worst_time $time
      }
    }
    return [list $worst [expr {$worst_time - $mean}]]
  }

  set faster_vt {R L L SL}
  set tried [dict create]
  lassign [latest [arrivals $names $corner]] register spread
  puts [format "eco: port registers, %d, latest %s at %.1f ps after the mean" [dict size $names] $register $spread]
  for {set round 0} {$round < 20 && $spread > $::env(ECO_PORT_SPREAD)} {incr round} {
    # the nearest buffer up the register's tree that can go faster
    set buffer ""
    set above {}
    set net [[[dict get $names $register] findITerm CLK] getNet]
    for {set level 0} {$level < 4 && $buffer eq ""} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      lappend above "[$inst getName] $master_name"
      if {![string match BUF* $master_name]} break
      if {![dict exists $tried [$inst getName]]
          && [regexp {^(BUF.*)_ASAP7_75t_(R|L)$} $master_name -> base vt]} {
        set buffer $inst
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$buffer eq ""} {
      puts "eco: port registers, no buffer left to swap above $register: [join $above {, }]"
      break
    }
    dict set tried [$buffer getName] 1
    set faster [$db findMaster ${base}_ASAP7_75t_[dict get $faster_vt $vt]]
    if {$faster eq "NULL"} continue
    set hold_before [sta::worst_slack -min]
    set setup_before [sta::worst_slack -max]
    set before [dict get [arrivals $names $corner] $register]
    set master [$buffer getMaster]
    $buffer swapMaster $faster
    set after [dict get [arrivals $names $corner] $register]
    set hold_after [sta::worst_slack -min]
    if {$after < $before
        && $hold_after >= min($hold_before, 0) - $::env(ECO_PORT_HOLD_LOSS)
        && [sta::worst_slack -max] >= min($setup_before, $::env(ECO_VT_MARGIN))} {
      lappend ::swaps [list [$buffer getName] [$faster getName]]
      puts [format "eco: port registers, %s to %s, %s %.1f ps earlier, hold %.1f ps" [$buffer getName] \
        [$faster getName] $register [expr {$before - $after}] $hold_after]
    } else {
      puts [format "eco: port registers, %s to %s taken back, %s %.1f ps earlier, hold %.1f ps, setup %.1f ps" \
        [$buffer getName] [$faster getName] $register [expr {$before - $after}] $hold_after [sta::worst_slack -max]]
      $buffer swapMaster $master
    }
    lassign [latest [arrivals $names $corner]] register spread
  }
  puts [format "eco: port registers, latest %s at %.1f ps after the mean" $register $spread]
}

source $::env(FLOW_DIR)/eco_1g.tcl
