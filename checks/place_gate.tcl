# Gate on a placed level: legal macros, every supply pin tied, a clean
# timing setup. Run as: openroad -exit checks/place_gate.tcl, with LEVEL,
# ODB, SDC, LIBS and PLATFORM_DIR in the environment.
set failures 0

foreach name {ODB SDC LIBS PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "place_gate: $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# A constraint that matches nothing shows as an STA warning, which the
# make rule turns into a failure.
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "FAIL read_sdc: $message"
  incr failures
}

set block [ord::get_db_block]

# macros: placed, fixed, inside the core
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro [$inst getName] is [$inst getPlacementStatus]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
}

# supplies: every power and ground pin on a net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 5} {
        puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "FAIL $open_supplies supply pins unconnected"
  incr failures
}

# placement legality, macros included
if {[catch {check_placement -verbose} message]} {
  puts "FAIL check_placement: $message"
  incr failures
}

# timing setup: no unconstrained endpoint, no unclocked register
set report [sta::redirect_string_begin]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -no_input_delay -no_output_delay
set report [sta::redirect_string_end]
if {[string trim $report] ne ""} {
  puts "FAIL check_setup:"
  puts $report
  incr failures
}

if {$failures > 0} {
  puts "place_gate $::env(LEVEL): FAIL"
  exit 1
}
puts "place_gate $::env(LEVEL): PASS"
