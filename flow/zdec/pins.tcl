# PIN SIDES
# Stream input on the west edge and output on the east, both centred on the spine. Registers, TAP and
# scan outputs on the south, gathered round the channel between the second and third lane columns, which
# leads to the middle pocket; clk and rst_n in that channel's mouth at the centre. Scan control and scan
# inputs on the north.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set lane [[ord::get_db] findMaster zdec_lane]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set spine_y [expr {$::env(LANE_MARGIN) + $lane_height + $::env(LANE_CHANNEL) / 2.0}]
set centre_x [expr {$width / 2}]

set sides {west {} east {} south {} north {} centre {}}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    s_axis_* {set side west}
    m_axis_* {set side east}
    s_axil_* - axil_* - tck - trst_n - tms - tdi - tdo {set side south}
    scan_out* {set side scan_out}
    test_mode - scan_en - scan_in* {set side north}
    clk - rst_n {set side centre}
    default {error "pins: no side for port $name"}
  }
  dict lappend sides $side $name
}

# Pins share a stretch of the edge evenly and alternate between two layers.
proc spread_pins {names edge layers low high} {
  set block [ord::get_db_block]
  set width [expr {double([[$block getDieArea] xMax]) / [$block getDefUnits]}]
  set height [expr {double([[$block getDieArea] yMax]) / [$block getDefUnits]}]
  set names [lsort -dictionary $names]
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$low + $step * ($index + 0.5)}]
    set location [dict get [list west [list 0 $along] east [list $width $along] \
      south [list $along 0] north [list $along $height]] $edge]
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location -force_to_die_boundary
    incr index
  }
}

spread_pins [dict get $sides west] west {M4 M6} [expr {$spine_y - 40}] [expr {$spine_y + 40}]
spread_pins [dict get $sides east] east {M4 M6} [expr {$spine_y - 40}] [expr {$spine_y + 40}]
spread_pins [dict get $sides south] south {M3 M5} [expr {$centre_x - 42}] [expr {$centre_x - 2}]
spread_pins [dict get $sides scan_out] south {M3 M5} [expr {$centre_x + 2}] [expr {$centre_x + 30}]
spread_pins [dict get $sides centre] south {M5 M5} [expr {$centre_x - 2}] [expr {$centre_x + 2}]
spread_pins [dict get $sides north] north {M3 M5} [expr {$centre_x - 15}] [expr {$centre_x + 15}]
