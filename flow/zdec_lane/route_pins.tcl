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
