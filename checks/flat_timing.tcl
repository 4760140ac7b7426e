# Flat timing of rre_top with its four slices, one corner a session (sta)

set corner $::env(CORNER)
set flow_home $::env(FLOW_HOME)
# A later stepping's levels are built and signed off with its letter as a
# suffix, so STEPPING=C times rre_slice_c and rre_top_c.
# The 1 GHz grade (STEPPING=1G) is signed off as rre_slice_1g and rre_top_1g
# and built under build/1g from its own constraints.
set suffix ""
set layout_dir build
set sdc_dir constraints
if {[info exists ::env(STEPPING)] && $::env(STEPPING) ne "A"} {
  if {$::env(STEPPING) ni {B C 1G}} {
    puts "flat_timing: FAIL: STEPPING is A, B, C or 1G, not $::env(STEPPING)"
    exit 1
  }
  set suffix _[string tolower $::env(STEPPING)]
}
if {$suffix eq "_1g"} {
  set layout_dir build/1g
  set sdc_dir constraints/1g
}
set work build/checks/flat_timing$suffix/$corner
file mkdir $work

proc fail {message} {
  puts "flat_timing: $::corner: FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

if {$corner ni {SS FF}} {
  fail "CORNER is SS or FF, not $corner"
}

# Stage databases from this number on have a built clock tree
set cts_stage 10

# Standard cells and SRAMs of the corner
set library $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $library/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $library/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $library/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $library/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $library/fakeregfile_128x64.lib $library/fakeregfile_64x64.lib
foreach file $libraries {
  need $file
}

# Netlist and parasitics of each level
# Sign-off's own files are taken once a whole run has written them. Until then
# the flow's latest database is written out here with parasitics estimated
# from placement, so the figures are estimates.
set prepare {
  foreach file $::env(LIBRARIES) { read_liberty $file }
  read_db $::env(DATABASE)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set block [ord::get_db_block]

  # A port buffer can leave the old net with the port's name while the port
  # sits on the buffer's output, and write_verilog would then name both alike.
  foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
      puts "shadow net [$port getName]"
      $net rename "[$port getName]_inside"
    }
  }

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend physical [$master getName] }
    }
  }
  estimate_parasitics -placement -spef_file $::env(SPEF)
  write_verilog -remove_cells $physical $::env(NETLIST)
}

set estimated 0
set propagated 1
foreach level {rre_slice rre_top} {
  set signoff build/signoff/$level$suffix
  if {[file exists $signoff/layout/final.v] && [file exists $signoff/parasitics/$corner.spef]} {
    set netlist($level) $signoff/layout/final.v
    set spef($level) $signoff/parasitics/$corner.spef
    puts "flat_timing: $level from $netlist($level) and $spef($level)"
    continue
  }

  set stages {}
  foreach path [glob -nocomplain [expr {$suffix eq "_1g" ? "$layout_dir/$level" : "build/$level$suffix"}]/*.odb] {
    if {[regexp {^(\d+)_\w+\.odb$} [file tail $path] -> number]} {
      lappend stages [list $number $path]
    }
  }
  if {![llength $stages]} {
    fail "neither $signoff/layout/final.v with $signoff/parasitics/$corner.spef nor a stage database of $level$suffix"
  }
  lassign [lindex [lsort -integer -index 0 $stages] end] number database
  if {$number < $cts_stage} {
    set propagated 0
  }
  set estimated 1
  set netlist($level) $work/$level.v
  set spef($level) $work/${level}_estimated.spef
  set script $work/prepare_$level.tcl
  set stream [open $script w]
  puts $stream $prepare
  close $stream
  set ::env(LIBRARIES) $libraries
  set ::env(DATABASE) $database
  set ::env(NETLIST) $netlist($level)
  set ::env(SPEF) $spef($level)
  if {[catch {exec openroad -exit -no_init -no_splash $script > $work/prepare_$level.log 2>@1}]} {
    fail "openroad could not write the netlist and estimated parasitics of $database, see $work/prepare_$level.log"
  }
  need $netlist($level)
  need $spef($level)
  puts "flat_timing: $level from $database, parasitics estimated from placement (not sign-off extraction)"
}

# Hierarchy
suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}
read_verilog [need $netlist(rre_slice)]
read_verilog [need $netlist(rre_top)]
link_design rre_top

set slices [get_cells -quiet -filter "ref_name == rre_slice" *]
if {[llength $slices] != 4} {
  fail "rre_top holds [llength $slices] rre_slice instances, not 4"
}

set open {}
foreach slice $slices {
  foreach pin [get_pins -of_objects $slice] {
    if {[$pin net] eq "NULL"} {
      lappend open [get_full_name $pin]
    }
  }
}
if {[llength $open]} {
  fail "[llength $open] slice pins are unconnected at the top, first [lindex $open 0]: the levels were built from different slice ports"
}

# Parasitics, each slice instance from the slice's file
# Each level is flat, so a slash in a name is part of it, and the Verilog
# reader keeps it escaped. The names are escaped likewise in a copy, whatever
# divider the file declares.
foreach level {rre_slice rre_top} {
  set escaped($level) $work/${level}_flat.spef
  exec sed -e {s/^\*DIVIDER .*/*DIVIDER \//} \
    -e {/^\*\(NAME_MAP\|PORTS\|D_NET\)/,$ s#\([^\\]\)/#\1\\/#g} [need $spef($level)] > $escaped($level)
}
read_spef $escaped(rre_top)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $escaped(rre_slice)
}

# Functional constraints of the top
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc [need $sdc_dir/rre_top_func.sdc]

# The slices' SRAMs have a typical view only and take 10%, as in the slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

if {$propagated} {
  set_propagated_clock [all_clocks]
  puts "flat_timing: clocks propagated through the built tree"
} else {
  puts "flat_timing: no clock tree yet, so clocks are ideal"
}
set_operating_conditions -analysis_type on_chip_variation

# Annotation
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set report_file $work/report.txt
set stream [open $report_file w]
puts $stream $annotation
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "report_parasitic_annotation gave no count of unannotated drivers"
}

# A driver whose net reaches no other pin carries no parasitics, and no path.
set missing {}
set dangling 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      fail "unannotated driver $name is neither a pin nor a port"
    }
    set pin [sta::get_port_pin $port]
  }
  set net [$pin net]
  if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] <= 1} {
    incr dangling
  } else {
    lappend missing $name
  }
}
puts "flat_timing: $dangling of $unannotated unannotated drivers reach no other pin"
if {[llength $missing]} {
  fail "[llength $missing] nets have no parasitics, first [lindex $missing 0], see $report_file"
}

# Worst paths, and those that cross a slice boundary
proc level_of {pin} {
  if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

# Path pins run from the endpoint back through the startpoint into the clock
# network, which is not part of the crossing.
proc crosses {end} {
  set start_pin [[[$end path] start_path] pin]
  set end_level [level_of [$end pin]]
  foreach pin [[$end path] pins] {
    if {[level_of $pin] ne $end_level} {
      return yes
    }
    if {$pin eq $start_pin} {
      break
    }
  }
  return no
}

proc worst_paths {count args} {
  return [lrange [find_timing_paths -path_delay $::check -group_path_count $count -sort_by_slack {*}$args] 0 [expr {$count - 1}]]
}

proc ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

# Path ends live only until the next search, so each set is read before the
# next one, and the full paths go to the report after it.
proc report_set {title args} {
  set ends [worst_paths 20 {*}$args]
  set slack [expr {[llength $ends] ? [ps [[lindex $ends 0] slack]] : "none"}]
  set stream [open $::report_file a]
  puts $stream "\n$::corner $::check_name, $title\n"
  close $stream
  report_checks -path_delay $::check -group_path_count 20 -sort_by_slack -digits 1 {*}$args >> $::report_file
  return $slack
}

# Setup and hold at each corner
set failed {}
foreach {check check_name} {max setup min hold} {
  set worst [worst_paths 20]
  if {![llength $worst]} {
    fail "no constrained path found for $check_name"
  }
  set worst_slack [[lindex $worst 0] slack]
  puts "flat_timing: $corner $check_name, 20 worst paths (ps)"
  puts [format "%9s %-7s %-60s %s" slack crosses startpoint endpoint]
  foreach end $worst {
    puts [format "%9s %-7s %-60s %s" [ps [$end slack]] [crosses $end] \
      [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
  }
  set summary "all paths [report_set "worst paths"]"

  set inbound [get_pins -of_objects $slices -filter "direction == input"]
  append summary ", into the slices [report_set "worst paths into the slices" -through $inbound]"
  set outbound [get_pins -of_objects $slices -filter "direction == output"]
  append summary ", out of the slices [report_set "worst paths out of the slices" -through $outbound]"

  puts "flat_timing: $corner worst $check_name slack (ps): $summary"
  if {$worst_slack < 0} {
    lappend failed "negative $check_name slack [ps $worst_slack] ps"
  } else {
    puts "flat_timing: $corner $check_name: PASS"
  }
}

puts "flat_timing: full paths in $report_file"
if {$estimated} {
  puts "flat_timing: note: parasitics are estimated from placement, not extracted"
}
if {[llength $failed]} {
  fail [join $failed ", "]
}
exit 0
