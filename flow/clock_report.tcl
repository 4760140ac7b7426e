# Clock arrival at the slice pins and at the top's port registers, by corner
proc clock_arrivals {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner time} $corners {
        dict lappend found "$clock $corner" [expr {$time * 1e12}]
      }
    }
  }
  return $found
}

proc clock_summary {out label pins} {
  sta::worst_slack_cmd max
  dict for {key times} [clock_arrivals $pins] {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-16s %-14s pins %5d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" \
      $label $key [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}

set slice_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rre_slice"} {
    lappend slice_pins [sta::find_pin [$inst getName]/clk]
  }
}

# Registers on port paths, leaving out the clocks and the scan ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![string match scan_* $name] && $name ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
  if {[string match ICG* [get_property $cell ref_name]]} continue
  dict set port_cells [get_full_name $cell] $cell
}
set port_pins {}
dict for {name cell} $port_cells {
  set pin [sta::find_pin $name/CLK]
  if {$pin ne "NULL" && $pin ne ""} {
    lappend port_pins $pin
  }
}
set register_pins [all_registers -clock_pins]

set out [open $::env(REPORT_DIR)/${stage}_clock.txt w]
if {[llength $slice_pins]} {
  clock_summary $out "slice clk pins" $slice_pins
}
clock_summary $out "port registers" $port_pins
clock_summary $out "all registers" $register_pins
close $out
puts [exec cat $::env(REPORT_DIR)/${stage}_clock.txt]
