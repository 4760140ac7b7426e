# Slice clock tree of the C stepping: the grade's tree, then the SRAM clock buffers moved near a strap
source $::env(FLOW_DIR)/rre_slice_cts_1g.tcl

# Each SRAM's clock buffer stands where the SRAM's clock pins are, which
# can be the east end of a row cut short by the macro's halo. The M5 straps
# beyond that end do not reach the row's rails, and the buffer then drew
# its current over 4.4 um of M1 rail (1.09% of static drop in run
# repair3-d63eeb3). The buffer moves along its row to within SRAM_RAIL_REACH of the
# nearest strap that crosses the row.
set reach [expr {round($::env(SRAM_RAIL_REACH) * $dbu)}]
set straps {}
foreach net [$block getNets] {
  if {[$net getName] ne "VDD"} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} continue
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set row_box ""
  foreach row [$block getRows] {
    set candidate [$row getBBox]
    if {[$candidate yMin] <= [$box yMin] && [$box yMax] <= [$candidate yMax]
        && [$candidate xMin] <= [$box xMin] && [$box xMax] <= [$candidate xMax]} {
      set row_box $candidate
      break
    }
  }
  if {$row_box eq ""} {
    error "cts: [$inst getName] stands in no row"
  }
  set nearest ""
  foreach strap $straps {
    if {$strap < [$row_box xMin] || $strap > [$row_box xMax]} continue
    if {$nearest eq "" || abs($strap - $centre) < abs($nearest - $centre)} {
      set nearest $strap
    }
  }
  if {$nearest eq ""} {
    error "cts: no M5 strap crosses the row of [$inst getName]"
  }
  if {abs($nearest - $centre) <= $reach} continue
  set target [expr {$centre > $nearest ? $nearest + $reach : $nearest - $reach}]
  $inst setLocation [expr {$target - $width / 2}] [$box yMin]
  puts [format "cts: %s moved %.2f um towards the strap at %.2f um" [$inst getName] \
    [expr {abs($target - $centre) / double($dbu)}] [expr {$nearest / double($dbu)}]]
}

detailed_placement
check_placement
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl

write_db $::env(OUTPUT)
