source [file join [file dirname [info script]] cover.tcl]
cover_lanes

# POCKETS
# Pocket p is the space between the notches of lanes 2p and 2p+1, spine channel included. Each holds its
# spine stage and both lane stages; the west pocket also holds the dispatcher, the east pocket the collector,
# and pocket 1, next to the south pins, the registers, TAP, BIST sequencer and reset synchronizers.
# Registers keep their module's name after synthesis; the gates between them join a pocket below.
set block [ord::get_db_block]
set db [ord::get_db]
set notch_x [[$db findMaster zdec_lane_arm] getWidth]
set notch_y [[$db findMaster zdec_lane_bar] getHeight]
set lane_width [[$db findMaster zdec_lane] getWidth]
set lane_height [[$db findMaster zdec_lane] getHeight]
# The rows stop 1 um short of each lane.
set halo [expr {[$block getDefUnits]}]

set members {
  0 {u_dispatch}
  1 {u_regs u_tap u_mbist u_event_count u_core_reset u_axil_reset}
  2 {}
  3 {u_collect}
}
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "zdec_lane_bar" || [$inst getOrient] ne "R0"} {
    continue
  }
  regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
  set pocket [expr {$lane / 2}]
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] + $notch_x + $halo}]
  set y1 [expr {[$box yMin] + $notch_y + $halo}]
  set x2 [expr {[$box xMin] + $lane_width - $halo}]
  set y2 [expr {[$box yMin] + 2 * $lane_height + round($::env(LANE_CHANNEL) * [$block getDefUnits]) - $notch_y - $halo}]
  set region [odb::dbRegion_create $block pocket_$pocket]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType INCLUSIVE
  dict set groups $pocket [odb::dbGroup_create $region pocket_$pocket]
  dict lappend members $pocket g_pocket\[$pocket\].u_spine_stage g_lane\[$lane\].g_present.u_lane_stage \
    g_lane\[[expr {$lane + 1}]\].g_present.u_lane_stage
}

set placed_in {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  dict for {pocket prefixes} $members {
    foreach prefix $prefixes {
      if {[string first "$prefix." $name] == 0} {
        [dict get $groups $pocket] addInst $inst
        dict incr placed_in $pocket
      }
    }
  }
}

# GATES BETWEEN REGISTERS
# A gate without a module name joins a pocket when all its grouped neighbours on small nets belong to
# that pocket, over a few passes, so that the logic between a pocket's registers stays there. A gate
# between two pockets stays free, because tying it to either end stretches the other. Wide nets (resets,
# enables) are left out, since they reach every pocket.
set pocket_of {}
dict for {pocket group} $groups {
  foreach inst [$group getInsts] {
    dict set pocket_of $inst $pocket
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[dict exists $pocket_of $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $pocket_of $neighbour]} {
          dict incr votes [dict get $pocket_of $neighbour]
        }
      }
    }
    if {[dict size $votes] == 1} {
      dict set joined $inst [lindex $votes 0]
    }
  }
  dict for {inst pocket} $joined {
    [dict get $groups $pocket] addInst $inst
    dict set pocket_of $inst $pocket
    dict incr placed_in $pocket
  }
}

dict for {pocket count} $placed_in {
  puts "pockets: pocket $pocket holds $count cells"
}
