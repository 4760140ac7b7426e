# Top clock: an H from the channel crossing to the slices, a branch to the strip
source $::env(FLOW_DIR)/open.tcl

# Repair buffers on long wires may land over a slice, far from any row.
set displacement {}
if {[info exists ::env(PLACE_DISPLACEMENT)]} {
  set displacement [list -max_displacement $::env(PLACE_DISPLACEMENT)]
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Trunk buffers stand where the plan puts them, legalized later.
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRUNK_BUFFER)] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# The SRAMs join the strip's register tree after it is built, as in the slice.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}

# Slice clock pins, and the crossing of the channels between them
foreach index {0 1 2 3} {
  set iterm [[$block findInst u_slice$index] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set slice_pin($index) [list $iterm $x $y]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMin]
set cross_y [expr {([lindex $slice_pin(0) 2] + [lindex $slice_pin(2) 2]) / 2}]
set west_x [expr {([lindex $slice_pin(0) 1] + [lindex $slice_pin(2) 1]) / 2}]
set east_x [expr {([lindex $slice_pin(1) 1] + [lindex $slice_pin(3) 1]) / 2}]
puts [format "cts: crossing at %.1f %.1f um, arms to %.1f and %.1f um" [expr {$port_x / double($dbu)}] \
  [expr {$cross_y / double($dbu)}] [expr {$west_x / double($dbu)}] [expr {$east_x / double($dbu)}]]

# Root at the port, trunk down the channel between the slice columns
set strip_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![[$iterm getInst] isBlock]} {
    lappend strip_sinks $iterm
  }
  $iterm disconnect
}
set step [expr {2 * $dbu}]
set root [trunk_buffer clk_root $port_x [expr {$port_y - $step}] $clock_net]
set trunk $root
set trunk_stops [expr {int(($port_y - $cross_y) / ($::env(TRUNK_SPACING) * $dbu))}]
for {set stop 1} {$stop <= $trunk_stops} {incr stop} {
  set y [expr {$port_y - $step - $stop * ($port_y - $step - $cross_y) / ($trunk_stops + 1)}]
  set trunk [trunk_buffer clk_trunk$stop $port_x $y $trunk]
}

# Delay stages at the crossing bring the slices' flops, behind their own
# trees, level with the strip's
for {set stage 1} {$stage <= $::env(H_DELAY_BUFFERS)} {incr stage} {
  set trunk [trunk_buffer clk_h_delay$stage $port_x [expr {$cross_y + $stage * $dbu}] $trunk]
}
set centre [trunk_buffer clk_h $port_x $cross_y $trunk]

# H arms of equal length along the middle channel, each end feeding a
# south slice and the mirrored north slice above it
set west [trunk_buffer clk_h_west $west_x $cross_y $centre]
set east [trunk_buffer clk_h_east $east_x $cross_y $centre]
foreach {index net} [list 0 $west 2 $west 1 $east 3 $east] {
  [lindex $slice_pin($index) 0] connect $net
}

# Strip branch from the root, with buffers of its own beside the trunk and
# then west along the middle channel, so that its tree starts at the middle
# of the strip
set branch $root
set side [expr {$port_x + 3 * $dbu}]
for {set stop 1} {$stop <= $trunk_stops} {incr stop} {
  set y [expr {$port_y - $step - $stop * ($port_y - $step - $cross_y) / ($trunk_stops + 1)}]
  set branch [trunk_buffer clk_branch$stop $side $y $branch]
}
set core [$block getCoreArea]
set strip_x [expr {([$core xMin] + [[[$block findInst u_slice0] getBBox] xMin]) / 2}]
set west_stops [expr {int(($side - $strip_x) / ($::env(TRUNK_SPACING) * $dbu))}]
for {set stop 0} {$stop < $west_stops} {incr stop} {
  set x [expr {$side - $stop * ($side - $strip_x) / $west_stops}]
  set branch [trunk_buffer clk_branch_west$stop $x [expr {$cross_y - 3 * $dbu}] $branch]
}
set strip [trunk_buffer clk_strip $strip_x $cross_y $branch]
foreach iterm $strip_sinks {
  $iterm connect $strip
}

# Trunk legalized and then held, so that later placement leaves it alone
global_connect
detailed_placement {*}$displacement
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Trees on the strip branch, on fab_clk and behind the clock gates
set tree_nets [list [$strip getName] [[[$block findBTerm fab_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
source $::env(FLOW_DIR)/clock_gates.tcl
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Leaf buffers to the middle of their sinks. The tree builder leaves each
# at a branch point of its own tree, which for the clusters in the middle
# channel lay up to 48 um away, and one such leaf reached 74 ps of slew.
set pulled 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[$sink getInst] eq $inst} continue
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set target_x [expr {int([mean $xs]) - [$master getWidth] / 2}]
  set target_y [expr {int([mean $ys]) - [$master getHeight] / 2}]
  if {abs($target_x - $x) + abs($target_y - $y) > $::env(CTS_LEAF_PULL) * $dbu} {
    $inst setLocation $target_x $target_y
    incr pulled
  }
}
puts "cts: $pulled leaf buffers moved to their sinks"

# SRAM clock pins beside the nearest leaf of the strip's register tree
proc under {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      if {[under $net $strip]} {
        lappend leaves [list $net {*}[$inst getLocation]]
      }
      break
    }
  }
}
if {![llength $leaves]} {
  error "cts: no leaf of the strip tree drives a flop"
}
source $::env(FLOW_DIR)/sram_clock.tcl
sram_clock_buffers $sram_pins $leaves [lindex $::env(CTS_BUFFERS) 0]
balance_clock_gates $strip
detailed_placement {*}$displacement

# Long clock wires get repeaters
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)
detailed_placement {*}$displacement

# Delay stages ahead of the H until the slices' flops, behind their own
# trees, meet the mean of the strip's flops. The slice view's file gives the
# mean arrival from the slice's clock pin to its registers.
set stream [open $::env(SLICE_LATENCY_$::env(BALANCE_CORNER))]
set slice_latency [string trim [read $stream]]
close $stream
set strip_flops {}
set strip_buffers {}
tree_below $strip strip_flops strip_buffers
set slice_clock_pins [lmap index {0 1 2 3} {lindex $slice_pin($index) 0}]
set feed [[[$block findInst clk_h] findITerm A] getNet]
lassign [[$block findInst clk_h] getLocation] h_x h_y
for {set stage 1} {$stage <= $::env(H_BALANCE_LIMIT)} {incr stage} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set strip_mean [mean [lmap iterm $strip_flops {pin_arrival $iterm}]]
  set slice_mean [expr {[mean [lmap iterm $slice_clock_pins {pin_arrival $iterm}]] + $slice_latency}]
  puts [format "cts: strip flops at %.1f ps, slice flops at %.1f ps (%.1f ps behind the pins)" \
    $strip_mean $slice_mean $slice_latency]
  if {$slice_mean >= $strip_mean - $::env(H_BALANCE_STEP)} break
  set feed [trunk_buffer clk_h_balance$stage $h_x [expr {$h_y + ($::env(H_DELAY_BUFFERS) + $stage) * $dbu}] $feed]
  set centre_input [[$block findInst clk_h] findITerm A]
  $centre_input disconnect
  $centre_input connect $feed
}
detailed_placement {*}$displacement
foreach inst [$block getInsts] {
  if {[string match clk_h_balance* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Budgets again, now from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set stage 10_cts_tree
source $::env(FLOW_DIR)/clock_report.tcl

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement {*}$displacement
check_placement

estimate_parasitics -placement
set stage 10_cts
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_report.tcl

write_db $::env(OUTPUT)
