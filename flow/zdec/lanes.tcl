# LANES
# Pocket p serves lanes 2p and 2p+1 and lies in column p, so lane 2p stands in the lower row with its notch
# at the north-east, and lane 2p+1 above it, mirrored about the x axis, with its notch at the south-east.
# The two notches face each other across the spine channel.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin [expr {round($::env(LANE_MARGIN) * $dbu)}]
set channel [expr {round($::env(LANE_CHANNEL) * $dbu)}]

# TRACK ALIGNMENT
# A lane's own tracks start from its corner with the same offsets as the top's, so a corner on a multiple
# of 0.576 um (the 36, 48 and 64 nm pitches) puts an upright copy on the top's tracks, and the x tracks of
# a mirrored one. The top's rows are cut around the lanes, so the lanes need not sit on its sites. A
# mirrored copy's M4 tracks meet the top's when its top edge lies on an M4 track plus the track offset.
# Its M6 tracks cannot meet at the same time with the kit's offsets (12 of 48 nm on M4, 16 of 64 nm on
# M6). Channels are rounded down, so none grows past its width.
set grid [expr {round(0.576 * $dbu)}]
set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_offset [lindex [$m4 getGridPatternY 0] 0]
set m4_pitch [lindex [$m4 getGridPatternY 0] 2]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "zdec_lane"} {
    continue
  }
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "lanes: no lane number in [$inst getName]"
  }
  lappend lanes $index $inst
}

foreach {index inst} $lanes {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set column [expr {$index / 2}]
  set column_pitch [expr {($width + $channel) / $grid * $grid}]
  set x [expr {($margin + $grid - 1) / $grid * $grid + $column * $column_pitch}]
  set lower_y [expr {($margin + $grid - 1) / $grid * $grid}]
  if {$index % 2 == 0} {
    set y $lower_y
    set orient R0
  } else {
    set top_edge [expr {$lower_y + 2 * $height + $channel}]
    set top_edge [expr {($top_edge - 2 * $m4_offset) / $m4_pitch * $m4_pitch + 2 * $m4_offset}]
    set y [expr {$top_edge - $height}]
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "lanes: %s %s at (%.3f, %.3f)" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts "lanes: [expr {[llength $lanes] / 2}] placed"
