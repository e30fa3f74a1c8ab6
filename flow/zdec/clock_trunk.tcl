# CLOCK TRUNKS
# The lanes own M2 to M6 over their L, so a tree built across the die routes round them and came out up to
# 230 ps later at global route than the builder had estimated. Both clocks of the core family therefore run
# on trunks of our own, with the same buffer and the same number of stages from each pin to the registers'
# taps. The core clock climbs the channel from its pin to the spine and runs along the spine to each pocket,
# where it ends in a lane branch and a register branch. axil_clk climbs beside it and runs to the middle
# pocket alone, where its registers are. The tree builder builds only below the register taps.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set ::trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
set channel [expr {round($::env(LANE_CHANNEL) * $dbu)}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "zdec_lane" && [$inst getOrient] eq "R0"} {
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    dict set lanes [expr {$lane / 2}] [$inst getBBox]
  }
}
set pocket_count [dict size $lanes]
set middle [expr {($pocket_count - 1) / 2}]
set notch_x [[$db findMaster zdec_lane_arm] getWidth]
set spine_y [expr {[[dict get $lanes 0] yMax] + $channel / 2}]
set tap_x {}
for {set pocket 0} {$pocket < $pocket_count} {incr pocket} {
  set box [dict get $lanes $pocket]
  lappend tap_x [expr {([$box xMin] + $notch_x + [$box xMax]) / 2}]
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set register_port [$block findBTerm axil_clk]
set register_net [$register_port getNet]

# SINKS BY POCKET
# A sink belongs to the pocket whose tap is nearest along x. The lanes' clk pins go apart.
set sinks {}
set lane_pins {}
foreach term [$clock_net getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  set pin [$term getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set best 0
  for {set pocket 1} {$pocket < $pocket_count} {incr pocket} {
    if {abs($x - [lindex $tap_x $pocket]) < abs($x - [lindex $tap_x $best])} {
      set best $pocket
    }
  }
  if {[[$term getInst] getMaster] eq [$db findMaster zdec_lane]} {
    dict lappend lane_pins $best $term
  } else {
    dict lappend sinks $best $term
  }
}
set register_sinks {}
foreach term [$register_net getITerms] {
  if {[$term isInputSignal]} {
    lappend register_sinks $term
  }
}

# Buffers go at even steps from the first point to the last, both included.
proc trunk_chain {prefix input x1 y1 x2 y2 count} {
  set block [ord::get_db_block]
  set net $input
  for {set step 0} {$step < $count} {incr step} {
    set share [expr {$count > 1 ? double($step) / ($count - 1) : 1.0}]
    set inst [odb::dbInst_create $block $::trunk_master ${prefix}_$step]
    $inst setLocation [expr {round($x1 + ($x2 - $x1) * $share)}] [expr {round($y1 + ($y2 - $y1) * $share)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_${step}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  return $net
}

# ROOTS AND RISERS
# Each pin's own net keeps only its root buffer. Rows stand in a strip 3 um wide over the clk pin, so the
# axil_clk riser climbs in the same strip, one buffer width west of the core clock's, and its pin reaches
# the strip along the die margin.
foreach term [concat [$clock_net getITerms] $register_sinks] {
  $term disconnect
}
set riser_steps 4
set riser_low [expr {[$pin_box yMax] + 2 * $dbu}]
set riser_high [expr {$riser_low + ($riser_steps - 1) * ($spine_y - [$pin_box yMax]) / $riser_steps}]
set register_riser_x [expr {$pin_x - [$::trunk_master getWidth] - $dbu / 4}]
set junction [trunk_chain clock_trunk_riser $clock_net $pin_x $riser_low $pin_x $riser_high $riser_steps]
set register_junction [trunk_chain axil_trunk_riser $register_net \
  $register_riser_x $riser_low $register_riser_x $riser_high $riser_steps]

# BRANCHES
# Every branch of one kind has the same number of buffers, spaced evenly from the junction to its end, so
# that the pockets differ by wire delay alone. The lane branch runs along the spine to the x of the lanes'
# clk pins, where each lane gets a last buffer of its own on its side of the spine. A shared last buffer
# drove both pins over 150 um of wire (30 fF) and gave the lanes 86 to 99 ps of clock slew at TT. The
# notch holds no free row beside the pins, so the buffers stay in the spine band.
#
# The register branch stands in for the lane's own insertion delay (394 ps at SS in its slow view). With
# ten buffers the top's registers saw the clock 170 ps (SS, late against early) before the lanes'
# registers, and flat timing missed on the stream ports, whose budgets count from the mean arrival over
# every register, lanes included. A stage adds about 24 ps at SS and 13 ps at FF. Fifteen stages put the
# top's registers 21 ps (SS) and 6 ps (FF) after that mean, and fourteen were kept. With the lane sized
# for 53%, whose earliest registers see the clock about 30 ps sooner, fourteen stages left the stream
# inputs 0.8 ps short of hold at SS in flat timing, so thirteen are kept.
#
# axil_clk takes the same branch to the middle pocket with four stages more. With the same count its
# registers came 100 ps (SS) and 61 ps (FF) before the core clock's in that pocket, because the core
# clock's junction drives six branches over the spine and the tree builder's tree below its middle tap is
# about 65 ps longer, that pocket's registers reaching down the riser to the south pins. The extra stages
# stand close together and add about 13 ps each at SS, so 32 ps (SS) and 26 ps (FF) remain.
set lane_steps 2
set register_steps 13
set axil_steps [expr {$register_steps + 4}]
set taps {}
for {set pocket 0} {$pocket < $pocket_count} {incr pocket} {
  set target [lindex $tap_x $pocket]
  set first [expr {$pin_x + ($target - $pin_x) / $register_steps}]
  set net [trunk_chain clock_trunk_registers_$pocket $junction \
    $first [expr {$spine_y + 2 * $dbu}] $target [expr {$spine_y + 2 * $dbu}] $register_steps]
  $net rename clock_pocket_$pocket
  foreach term [dict get $sinks $pocket] {
    $term connect $net
  }
  lappend taps clock_pocket_$pocket

  set lane_box [[lindex [dict get $lane_pins $pocket] 0] getBBox]
  set lane_x [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]
  set first [expr {$pin_x + ($lane_x - $pin_x) / $lane_steps}]
  set shared [trunk_chain clock_trunk_lanes_$pocket $junction \
    $first [expr {$spine_y - 2 * $dbu}] $lane_x [expr {$spine_y - 2 * $dbu}] $lane_steps]
  foreach term [dict get $lane_pins $pocket] {
    set lane [[$term getInst] getName]
    regexp {g_lane\\?\[(\d+)\\?\]} $lane -> number
    set side [expr {[[$term getBBox] yMin] > $spine_y ? 1 : -1}]
    set lane_y [expr {$spine_y + $side * 4 * $dbu}]
    set net [trunk_chain clock_trunk_lane_$number $shared $lane_x $lane_y $lane_x $lane_y 1]
    $net rename clock_lane_$number
    $term connect $net
  }
  puts "clock trunk: pocket $pocket taps at ([format %.1f [expr {double($target) / $dbu}]], [format %.1f [expr {double($spine_y) / $dbu}]]), [llength [dict get $lane_pins $pocket]] lane pins and [llength [dict get $sinks $pocket]] registers"
}

set target [lindex $tap_x $middle]
set first [expr {$pin_x + ($target - $pin_x) / $axil_steps}]
set net [trunk_chain axil_trunk_registers $register_junction \
  $first [expr {$spine_y + 4 * $dbu}] $target [expr {$spine_y + 4 * $dbu}] $axil_steps]
$net rename axil_clock_pocket_$middle
foreach term $register_sinks {
  $term connect $net
}
lappend taps axil_clock_pocket_$middle
puts "clock trunk: axil_clk taps pocket $middle with [llength $register_sinks] registers"
set ::clock_trunk_taps $taps
