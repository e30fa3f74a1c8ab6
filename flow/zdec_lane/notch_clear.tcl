# NOTCH
# Straps that run into the notch are cut back to its edges, and pieces left inside it are removed, with
# their pin shapes. A blockage on M1 to M6 then keeps the router out; the abstract drops it again, since
# the notch belongs to the top.
source [file join [file dirname [info script]] notch.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [notch_corner] notch_x notch_y
set least_length [expr {2 * [$block getDefUnits]}]
# Rails centred on the notch's south edge power the rows below it and stay.
set edge_rail [expr {[$block getDefUnits] / 20}]
set removed 0
set clipped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y + $edge_rail} {
        continue
      }
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {[$box xMin] < $notch_x && [$box yMin] >= $notch_y} {
        set x2 $notch_x
      } elseif {[$box yMin] < $notch_y && [$box xMin] >= $notch_x} {
        set y2 $notch_y
      }
      set keep [expr {![$box isVia] && ($x2 - [$box xMin] >= $least_length || $y2 - [$box yMin] >= $least_length) && ($x2 < [$box xMax] || $y2 < [$box yMax])}]
      if {$keep} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] $x2 $y2 [$box getWireShapeType]
        incr clipped
      } else {
        incr removed
      }
      odb::dbSBox_destroy $box
    }
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      set kept {}
      foreach box [$pin getBoxes] {
        if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y + $edge_rail} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[$box xMin] < $notch_x - $least_length && [$box yMin] >= $notch_y} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] $notch_x [$box yMax]]
        }
      }
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $term]
      foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus $status
    }
  }
}
puts "notch: $clipped supply shapes cut back, $removed removed"

foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
}
