# LANE COVERS
# The placer and the legalizer read a block as its whole outline, which would close the notch. While the
# top's rows are cut and its cells placed, each lane takes the bar master instead (the full-width part of
# the L, with every pin and obstruction of the lane where it was) and an arm instance covers the rest of
# the L. uncover_lanes puts the real lane back in the same place and removes the arms.
proc cover_lanes {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set bar [$db findMaster zdec_lane_bar]
  set arm [$db findMaster zdec_lane_arm]
  set covered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "zdec_lane"} {
      continue
    }
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set orient [$inst getOrient]
    set arm_inst [odb::dbInst_create $block $arm "[$inst getName]_arm"]
    $inst setPlacementStatus PLACED
    $inst swapMaster $bar
    # A mirrored lane has its arm at the south and its bar at the north.
    switch $orient {
      R0 {
        $inst setLocation $x $y
        $arm_inst setLocation $x [expr {$y + [$bar getHeight]}]
      }
      MX {
        $inst setLocation $x [expr {$y + [$arm getHeight]}]
        $arm_inst setLocation $x $y
      }
      default {
        error "cover: lane [$inst getName] is $orient, only R0 and MX are covered"
      }
    }
    $inst setPlacementStatus FIRM
    $arm_inst setPlacementStatus FIRM
    incr covered
  }
  puts "cover: $covered lanes covered"
}

proc uncover_lanes {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set lane [$db findMaster zdec_lane]
  set arm [$db findMaster zdec_lane_arm]
  set uncovered 0
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      zdec_lane_bar {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        set orient [$inst getOrient]
        $inst setPlacementStatus PLACED
        $inst swapMaster $lane
        if {$orient eq "MX"} {
          $inst setLocation $x [expr {$y - [$arm getHeight]}]
        } else {
          $inst setLocation $x $y
        }
        $inst setPlacementStatus FIRM
        incr uncovered
      }
      zdec_lane_arm {
        odb::dbInst_destroy $inst
      }
    }
  }
  puts "cover: $uncovered lanes uncovered"
}
