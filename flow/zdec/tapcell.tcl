# CHANNELS AND MARGINS
# The lanes own M2 to M6 over their L, so a top cell in a plain channel or in the die margin reaches a
# pocket only round a lane. Repair buffers legalized there drew routes straight across the lanes' arms.
# Rows are therefore kept only in the pockets, in a band about the spine, in the margins at the south and
# north pins and under each pocket's scan pins, where the ports' buffers stand, and on the clock trunk's
# riser.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set spine_band [expr {12 * $dbu}]
set pin_reach [expr {60 * $dbu}]
set scan_reach [expr {12 * $dbu}]
set channel [expr {round($::env(LANE_CHANNEL) * $dbu)}]
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "zdec_lane" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
if {![llength $lane_boxes]} {
  error "channels: no lane in the lower row"
}
set lane_boxes [lsort -integer -index 0 $lane_boxes]
lassign [lindex $lane_boxes 0] - - lower_y lower_top
set band_low [expr {$lower_top - $spine_band}]
set band_high [expr {$lower_top + $channel + $spine_band}]
set upper_top [expr {2 * $lower_top - $lower_y + $channel}]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Gaps are the channels and the side margins. The channel that holds the clock pin keeps a strip of rows
# 3 um wide over the pin, for the trunk's riser; wider, it drew logic between the pockets.
set riser_half [expr {3 * $dbu / 2}]
set gaps [list [list -1 [lindex $lane_boxes 0 0]]]
for {set column 0} {$column < [llength $lane_boxes] - 1} {incr column} {
  lappend gaps [list [lindex $lane_boxes $column 1] [lindex $lane_boxes [expr {$column + 1}] 0]]
}
lappend gaps [list [lindex $lane_boxes end 1] [expr {[[$block getDieArea] xMax] + 1}]]
set blocked_gaps {}
foreach gap $gaps {
  lassign $gap gap_x1 gap_x2
  if {$pin_x < $gap_x1 || $pin_x > $gap_x2} {
    lappend blocked_gaps $gap
  } else {
    lappend blocked_gaps [list $gap_x1 [expr {$pin_x - $riser_half}]] [list [expr {$pin_x + $riser_half}] $gap_x2]
  }
}

proc cut_intervals {pieces holes} {
  foreach hole $holes {
    lassign $hole hole_x1 hole_x2
    set cut {}
    foreach piece $pieces {
      lassign $piece piece_x1 piece_x2
      if {$hole_x2 <= $piece_x1 || $hole_x1 >= $piece_x2} {
        lappend cut $piece
        continue
      }
      if {$hole_x1 > $piece_x1} {
        lappend cut [list $piece_x1 $hole_x1]
      }
      if {$hole_x2 < $piece_x2} {
        lappend cut [list $hole_x2 $piece_x2]
      }
    }
    set pieces $cut
  }
  return $pieces
}

proc merge_intervals {pieces} {
  set merged {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece piece_x1 piece_x2
    if {[llength $merged] && $piece_x1 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $piece_x2)}]
    } else {
      lappend merged $piece
    }
  }
  return $merged
}

set removed 0
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set y [$box yMin]
  set x1 [$box xMin]
  set x2 [$box xMax]
  if {[$box yMax] <= $lower_y || $y >= $upper_top} {
    set pieces [list [list [expr {max($x1, $pin_x - $pin_reach)}] [expr {min($x2, $pin_x + $pin_reach)}]]]
    foreach lane_box $lane_boxes {
      lassign $lane_box lane_x1 lane_x2
      set pocket_x [expr {($lane_x1 + 5 * $lane_x2) / 6}]
      lappend pieces [list [expr {$pocket_x - $scan_reach}] [expr {$pocket_x + $scan_reach}]]
    }
    set pieces [merge_intervals $pieces]
  } elseif {[$box yMax] <= $band_low || $y >= $band_high} {
    set pieces [cut_intervals [list [list $x1 $x2]] $blocked_gaps]
  } else {
    continue
  }
  odb::dbRow_destroy $row
  incr removed
  set index 0
  foreach piece $pieces {
    lassign $piece piece_x1 piece_x2
    set start [expr {$x1 + ($piece_x1 - $x1 + $site_width - 1) / $site_width * $site_width}]
    set sites [expr {($piece_x2 - $start) / $site_width}]
    if {$sites < 2} {
      continue
    }
    odb::dbRow_create $block ${name}_[incr index] $site $start $y $orient HORIZONTAL $sites $site_width
    incr kept
  }
}
puts "channels: $removed rows cut into $kept, outside the pockets, the spine band and the pins' channel"

# TOP ROWS
# Rows are cut around each lane's L, not its outline, so the notches keep their rows.
source [file join [file dirname [info script]] cover.tcl]
cover_lanes
source [file join [file dirname [info script]] .. common tapcell.tcl]
uncover_lanes
