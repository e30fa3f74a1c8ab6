# PIN SIDES
# Stream input on the west edge and output on the east, both centred on the spine. Registers, TAP, clk
# and rst_n on the south, centred on the channel east of the middle pocket's lanes, which leads to that
# pocket, with clk and rst_n in the channel's mouth. Scan pins as below.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set lane [[ord::get_db] findMaster zdec_lane]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set spine_y [expr {$::env(LANE_MARGIN) + $lane_height + $::env(LANE_CHANNEL) / 2.0}]

# MIDDLE CHANNEL
# Columns stand on the pitch that lanes.tcl uses, so the channel is found from the number of lanes.
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "zdec_lane"} {
    incr lanes
  }
}
if {$lanes == 0} {
  error "pins: no zdec_lane instance"
}
set columns [expr {($lanes + 1) / 2}]
set middle [expr {($columns - 1) / 2}]
set grid 0.576
set column_pitch [expr {floor(($lane_width + $::env(LANE_CHANNEL)) / $grid + 1e-6) * $grid}]
set first_x [expr {ceil($::env(LANE_MARGIN) / $grid - 1e-6) * $grid}]
if {$columns > 1} {
  set centre_x [expr {$first_x + $middle * $column_pitch + ($lane_width + $column_pitch) / 2}]
} else {
  set centre_x [expr {$first_x + $lane_width / 2}]
}
puts [format "pins: %d lanes in %d columns, south pins centred at x = %.3f" $lanes $columns $centre_x]

set sides {west {} east {} south {} north {} centre {} scan_in {} scan_out {}}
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
    scan_in* {set side scan_in}
    test_mode - scan_en {set side north}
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
# The register and TAP pins take both sides of clk and rst_n, so that they are centred on the channel.
set south [lsort -dictionary [dict get $sides south]]
set half [expr {[llength $south] / 2}]
spread_pins [lrange $south 0 [expr {$half - 1}]] south {M3 M5} [expr {$centre_x - 22}] [expr {$centre_x - 2}]
spread_pins [lrange $south $half end] south {M3 M5} [expr {$centre_x + 2}] [expr {$centre_x + 22}]
spread_pins [dict get $sides centre] south {M5 M5} [expr {$centre_x - 2}] [expr {$centre_x + 2}]

# SCAN PINS
# The joined lane chains of pocket p (scan_in and scan_out [8p] to [8p + 7]) enter on the north edge over
# that pocket and leave on the south edge under it, so that each runs straight across its two lanes. With
# all scan pins at the middle channel, the chains of the outer pockets ran 300 to 350 um along the edges.
# The top's own chains keep the middle, with the scan controls.
set pockets [expr {$lanes / 2}]
set own_in {}
set own_out {}
foreach {side own} {scan_in own_in scan_out own_out} {
  set edge [expr {$side eq "scan_in" ? "north" : "south"}]
  set by_pocket {}
  foreach name [dict get $sides $side] {
    regexp {\[(\d+)\]} $name -> index
    if {$index < 8 * $pockets} {
      dict lappend by_pocket [expr {$index / 8}] $name
    } else {
      lappend $own $name
    }
  }
  dict for {pocket names} $by_pocket {
    set pocket_x [expr {$first_x + $pocket * $column_pitch + $lane_width * 5.0 / 6.0}]
    spread_pins $names $edge {M3 M5} [expr {$pocket_x - 8}] [expr {$pocket_x + 8}]
  }
}
spread_pins $own_out south {M3 M5} [expr {$centre_x + 24}] [expr {$centre_x + 32}]
spread_pins [concat [dict get $sides north] $own_in] north {M3 M5} [expr {$centre_x - 8}] [expr {$centre_x + 8}]
