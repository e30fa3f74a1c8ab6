# PINS ON TRACKS
# The footprint spreads the ports evenly along the notch edges, which leaves most of them between routing
# tracks, and the router reaches a pin on M3 to M6 only along a track (RightWayOnGridOnly). Each pin is
# moved across its layer's direction to the nearest track, by less than half a pitch.
set block [ord::get_db_block]
set moved 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set low [expr {$horizontal ? [$box yMin] : [$box xMin]}]
      set high [expr {$horizontal ? [$box yMax] : [$box xMax]}]
      set center [expr {($low + $high) / 2}]
      set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
      set nearest [lindex $tracks 0]
      foreach track $tracks {
        if {abs($track - $center) < abs($nearest - $center)} {
          set nearest $track
        }
      }
      set shift [expr {$nearest - $center}]
      if {$shift != 0} {
        incr moved
      }
      if {$horizontal} {
        lappend boxes [list $layer [$box xMin] [expr {$low + $shift}] [$box xMax] [expr {$high + $shift}]]
      } else {
        lappend boxes [list $layer [expr {$low + $shift}] [$box yMin] [expr {$high + $shift}] [$box yMax]]
      }
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $term]
    foreach shape $boxes {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus $status
  }
}
puts "pins: $moved pin shapes moved onto their tracks"

# PIN ENDS
# The top reaches a pin on M5 with a via up to M6 on the pin's inner end, at the notch edge. On T19 a lane
# wire on M6 ended 0.25 um inside the south notch edge, beside out_data[12], and the top's via there stood
# 71 nm from it against the 72 nm that a wide M6 shape needs (9 router violations, one at that pin of each
# lane). The lane keeps M6 clear over each M5 pin's inner end, 0.35 um deep and 0.1 um to either side.
# flow/zdec_lane/abstract.tcl takes these blockages out of the abstract, so that the top may use them.
source [file join [file dirname [info script]] notch.tcl]
lassign [notch_corner] notch_x notch_y
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set dbu [$block getDefUnits]
set depth [expr {round(0.35 * $dbu)}]
set side [expr {round(0.1 * $dbu)}]
set reach [expr {round(0.5 * $dbu)}]
set kept 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $m5} {
        continue
      }
      if {abs([$box yMax] - $notch_y) < $reach && [$box xMin] >= $notch_x} {
        odb::dbObstruction_create $block $m6 [expr {[$box xMin] - $side}] [expr {$notch_y - $depth}] \
          [expr {[$box xMax] + $side}] $notch_y
        incr kept
      } elseif {abs([$box xMax] - $notch_x) < $reach && [$box yMin] >= $notch_y} {
        odb::dbObstruction_create $block $m6 [expr {$notch_x - $depth}] [expr {[$box yMin] - $side}] \
          $notch_x [expr {[$box yMax] + $side}]
        incr kept
      }
    }
  }
}
puts "pins: M6 kept clear over the inner ends of $kept M5 pins"
