# Slice clock tree, then setup repair at SS and hold repair at FF
source $::env(FLOW_DIR)/open.tcl

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Take their clock pins off the net and hang them
# on the register tree afterwards, so both see the same insertion delay.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}

# Clock wires on M5, whose resistance is far below the platform's estimate
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# SRAM clock pins beside the nearest leaf of the ungated register tree
proc on_port_tree {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set drives_flop 0
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      set drives_flop 1
      break
    }
  }
  if {$drives_flop && [on_port_tree $net clk]} {
    lappend leaves [list $net {*}[$inst getLocation]]
  }
}
if {![llength $leaves]} {
  error "cts: no leaf of the clk tree drives a flop"
}
source $::env(FLOW_DIR)/sram_clock.tcl
sram_clock_buffers $sram_pins $leaves [lindex $::env(CTS_BUFFERS) 0]

estimate_parasitics -placement
detailed_placement

# Budgets again, now from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency > $::env(REPORT_DIR)/10_cts_latency.txt

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
set stage 10_cts
source $::env(FLOW_DIR)/report.tcl

write_db $::env(OUTPUT)
