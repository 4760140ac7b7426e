# Top taps and power grid: rails in the strip and channels, M6 and M7 over the die
source $::env(FLOW_DIR)/open.tcl

# Rows beside the slices and SRAMs
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $::env(TAP_PITCH) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Supply nets, the slices' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 over each slice: routing blockages from the slice's cover, less windows
# round its pins, so that the top's wires cross the slices on M6 and M7 and
# meet a slice only at its pins. They are laid ahead of the grid, because
# the top's M5 straps stand 2.5 um off the slice's own and, drawn over a
# slice, touched its M5 signal wires. The grid's vias onto the slice's M5
# supply pins lie inside the windows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cover {}
set file [open $::env(SLICE_COVER)]
foreach line [split [read $file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 5} {
    error "pdn: cannot read the cover line '$line'"
  }
  lappend cover $line
}
close $file
if {![llength $cover]} {
  error "pdn: the slice cover $::env(SLICE_COVER) is empty"
}
set blockages 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rre_slice"} continue
  lassign [$inst getOrigin] origin_x origin_y
  switch [$inst getOrient] {
    R0 { set sx 1; set sy 1 }
    MX { set sx 1; set sy -1 }
    MY { set sx -1; set sy 1 }
    R180 { set sx -1; set sy -1 }
    default { error "pdn: [$inst getName] stands [$inst getOrient]" }
  }
  foreach line $cover {
    lassign $line layer_name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set xa [expr {$origin_x + $sx * round($x0 * $dbu)}]
    set xb [expr {$origin_x + $sx * round($x1 * $dbu)}]
    set ya [expr {$origin_y + $sy * round($y0 * $dbu)}]
    set yb [expr {$origin_y + $sy * round($y1 * $dbu)}]
    odb::dbObstruction_create $block $layer [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] \
      [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]
    incr blockages
  }
}
puts "pdn: $blockages M5 blockages over the slices"

# Core grid, pins on the M7 straps. M6 and M7 run over the whole die, the
# slices included, so that every slice shares the bumps of its neighbours
# and of the strip.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(M7_WIDTH) -spacing 0.128 -pitch $::env(M7_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand too close for the deck's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Slices and staging SRAMs join the core straps above their supply pins.
# Their halo is half the rows' own, because a wider one cut the vias of the
# rails at the rows' edge, and a row of the middle channel then hung on its
# M1 rail alone.
set grid_halo $::env(GRID_HALO)
define_pdn_grid -name slices -macro -cells rre_slice -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid slices -layers {M5 M6}

define_pdn_grid -name srams -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen


# The strip's seeded cells are not legal yet, so only the grid is checked.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT)
