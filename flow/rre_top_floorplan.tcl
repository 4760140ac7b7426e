# Top outline from the slice's size: a west strip and two rows of two slices
source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [$db findMaster rre_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

# Height from the slice rows, width from the strip, the slice columns and
# the channel. The strip takes whatever the 3:2 outline leaves over.
set margin $::env(CORE_MARGIN)
set channel $::env(CHANNEL)
set die_height [expr {2 * $slice_height + $channel + 2 * $margin}]
set die_width [expr {$::env(DIE_ASPECT) * $die_height}]
set strip [expr {$die_width - 2 * $margin - 2 * $slice_width - $channel}]
if {$strip < $::env(STRIP_WIDTH)} {
  set strip $::env(STRIP_WIDTH)
  set die_width [expr {2 * $margin + $strip + 2 * $slice_width + $channel}]
  set die_height [expr {$die_width / $::env(DIE_ASPECT)}]
}

# Core on the site and row grid
set site_width 0.054
set row_height 0.27
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: slice %.3f x %.3f um, strip %.3f um" $slice_width $slice_height $strip]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(OUTPUT)
