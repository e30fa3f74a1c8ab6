# ROUTING REPORT
set drc_count 0
set drc_report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $drc_report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $drc_report
puts "STAGE detail_route drc $drc_count"

# NOTCH
# The floorplan's blockage keeps the router out of the notch. Any signal shape that still reaches more than
# 25 nm past the notch's edges is an error, because the top places and routes there.
source [file join [file dirname [info script]] notch.tcl]
set block [ord::get_db_block]
lassign [notch_corner] notch_x notch_y
set edge_band [expr {[$block getDefUnits] / 40}]
set intruders 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape xMax] > $notch_x + $edge_band && [$shape yMax] > $notch_y + $edge_band} {
      set layer [expr {[$shape isVia] ? "a via" : [[$shape getTechLayer] getName]}]
      puts "notch: [$net getName] on $layer at [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr intruders
    }
  }
}
puts "STAGE detail_route notch_shapes $intruders"
if {$intruders > 0} {
  error "notch: $intruders signal shapes inside the notch"
}
