# Fill, extraction and the final timing of a routed level
source $::env(FLOW_DIR)/open.tcl

# Threshold-voltage swaps chosen by the ECO stage
set block [ord::get_db_block]
set swaps [file rootname $::env(INPUT)]_swaps.txt
if {![file exists $swaps]} {
  error "final: no swap list $swaps from the ECO stage"
}
set stream [open $swaps]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line name master
  set inst [$block findInst $name]
  set faster [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $faster eq "NULL"} {
    error "final: cannot swap $name to $master"
  }
  $inst swapMaster $faster
}
close $stream

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# A fanout tree's buffer and its output net share a name, which a Verilog
# reader refuses: such a net takes the suffix _net. Only names change.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "final: cannot rename net $name, ${name}_net exists"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from their instances"

# A buffer that placement puts at an output can leave the old net with the
# port's name while the port hangs on the buffer's output. In Verilog that
# net is the port, so cpl_valid got two drivers and a loop: the old net takes
# the suffix _inside.
set renamed 0
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    if {[$block findNet [$port getName]_inside] ne "NULL"} {
      error "final: cannot rename net [$port getName], [$port getName]_inside exists"
    }
    $net rename [$port getName]_inside
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from their ports"

# The database and DEF go out before extraction, which drops the router's patches.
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

set stage 12_final
source $::env(FLOW_DIR)/report.tcl
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/12_final_hold.txt
report_clock_skew > $::env(REPORT_DIR)/12_final_skew.txt
report_clock_latency -include_internal_latency >> $::env(REPORT_DIR)/12_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/12_final_electrical.txt
source $::env(FLOW_DIR)/clock_report.tcl
