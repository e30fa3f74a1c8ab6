# NOTCH
# No row, cell, wire or supply shape of the lane may enter the notch.
source [file join [file dirname [info script]] notch.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [notch_corner] notch_x notch_y

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($notch_x - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}
puts "notch from ([expr {double($notch_x) / $dbu}], [expr {double($notch_y) / $dbu}]) to the north-east corner"

# PINS
# All ports sit on the notch's two inner edges: the input link, reset, BIST and test pins on the west edge
# (horizontal layers), the output link on the south edge (vertical layers).
set west_x [expr {double($notch_x) / $dbu}]
set south_y [expr {double($notch_y) / $dbu}]
set top_y [expr {double([$die yMax]) / $dbu - 2.0}]
set east_x [expr {double([$die xMax]) / $dbu - 2.0}]

set west_pins {}
set south_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match out_* $name] || $name eq "in_ready" || [string match scan_out* $name]} {
    lappend south_pins $name
  } else {
    lappend west_pins $name
  }
}
set west_pins [lsort -dictionary $west_pins]
set south_pins [lsort -dictionary $south_pins]

# Pins share each edge evenly. The west edge's pins are all on M4, because a mirrored lane's M6 tracks
# cannot meet the top's (see the top's lane placement). The south edge's pins alternate between M3 and M5
# to double the pitch, since vertical tracks meet in both orientations. Each pin is 0.5 um long and ends
# 0.1 um short of the notch edge, clear of the notch blockage's end-of-line spacing, so that the top
# reaches it from the notch over a short stretch that the lane leaves empty.
set pin_length 0.5
set pin_gap 0.1
set pin_width {M3 0.018 M4 0.024 M5 0.024 M6 0.032}
set span [expr {$top_y - $south_y - 2.0}]
set step [expr {$span / [llength $west_pins]}]
set index 0
foreach name $west_pins {
  set layer M4
  set y [expr {$south_y + 2.0 + $step * ($index + 0.5)}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$west_x - $pin_gap - $pin_length / 2}] $y] \
    -pin_size [list $pin_length [dict get $pin_width $layer]]
  incr index
}

set span [expr {$east_x - $west_x - 2.0}]
set step [expr {$span / [llength $south_pins]}]
set index 0
foreach name $south_pins {
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  set x [expr {$west_x + 2.0 + $step * ($index + 0.5)}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$south_y - $pin_gap - $pin_length / 2}]] \
    -pin_size [list [dict get $pin_width $layer] $pin_length]
  incr index
}
