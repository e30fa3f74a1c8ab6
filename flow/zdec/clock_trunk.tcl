# CLOCK TRUNK
# The lanes own M2 to M6 over their L, so a tree built across the die routes round them and came out up to
# 230 ps later at global route than the builder had estimated. The core clock therefore runs on a trunk of
# our own: from the pin up the channel to the spine, then along the spine to each pocket. In each pocket the
# trunk ends in two taps. The lanes' clk pins hang on a short branch, and the pocket's registers on a
# longer one below which the tree builder builds the pocket's tree. The longer branch stands in for the
# lane's own insertion delay, so that the registers inside a lane and those of the top see the clock at
# about the same time, with a common path up to the junction.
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

proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# ROOT AND RISER
# The pin's own net keeps only the root buffer; the riser climbs the channel to the spine in equal steps.
foreach term [$clock_net getITerms] {
  $term disconnect
}
set riser_steps 4
set net $clock_net
for {set step 0} {$step < $riser_steps} {incr step} {
  set y [expr {[$pin_box yMax] + 2 * $dbu + $step * ($spine_y - [$pin_box yMax]) / $riser_steps}]
  set net [trunk_buffer clock_trunk_riser_$step $pin_x $y $net]
}
set junction $net

# BRANCHES
# Every pocket's branches have the same number of buffers, spaced evenly between the junction and the
# tap, so that the pockets' taps differ by wire delay alone. The registers' branch has more buffers than
# the lanes' branch, by about the lane's insertion delay less the depth of the pocket's own tree.
set lane_steps 2
set register_steps 10
set taps {}
for {set pocket 0} {$pocket < $pocket_count} {incr pocket} {
  set target [lindex $tap_x $pocket]
  foreach {kind steps} [list lanes $lane_steps registers $register_steps] {
    set net $junction
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$pin_x + ($target - $pin_x) * $step / $steps}]
      set y [expr {$kind eq "lanes" ? $spine_y - 2 * $dbu : $spine_y + 2 * $dbu}]
      set net [trunk_buffer clock_trunk_${kind}_${pocket}_$step $x $y $net]
    }
    if {$kind eq "lanes"} {
      $net rename clock_lanes_$pocket
      foreach term [dict get $lane_pins $pocket] {
        $term connect $net
      }
    } else {
      $net rename clock_pocket_$pocket
      foreach term [dict get $sinks $pocket] {
        $term connect $net
      }
      lappend taps clock_pocket_$pocket
    }
  }
  puts "clock trunk: pocket $pocket taps at ([format %.1f [expr {double($target) / $dbu}]], [format %.1f [expr {double($spine_y) / $dbu}]]), [llength [dict get $lane_pins $pocket]] lane pins and [llength [dict get $sinks $pocket]] registers"
}
set ::clock_trunk_taps $taps
