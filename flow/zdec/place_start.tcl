source [file join [file dirname [info script]] cover.tcl]
cover_lanes

# POCKETS
# Pocket p is the space between the notches of lanes 2p and 2p+1, spine channel included, so there is one
# for every lane of the lower row. Each holds its spine stage, with that pocket's reset synchronizer, and
# both lane stages. The west pocket also holds the dispatcher and the east pocket the collector with its
# order FIFO. The middle pocket, next to the south pins, holds the registers, TAP, BIST sequencer and the
# AXI4-Lite reset synchronizer. Registers keep their module's name after synthesis; the gates between
# them join a pocket below.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set notch_x [[$db findMaster zdec_lane_arm] getWidth]
set notch_y [[$db findMaster zdec_lane_bar] getHeight]
set lane_width [[$db findMaster zdec_lane] getWidth]
set lane_height [[$db findMaster zdec_lane] getHeight]
# The rows stop 1 um short of each lane.
set halo $dbu
set spine_band [expr {12 * $dbu}]

set lane_numbers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "zdec_lane_bar"} {
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    lappend lane_numbers $lane
  }
}

set members {}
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
  set y2 [expr {[$box yMin] + 2 * $lane_height + round($::env(LANE_CHANNEL) * $dbu) - $notch_y - $halo}]
  # The spine stage holds the shared buses to the next pockets, so it keeps to a band about the spine
  # channel. Placed anywhere in the pocket, its buses to the neighbours were routed across the lanes'
  # arms, where M2 to M6 belong to the lanes. The pocket's own region leaves the band out, because the
  # placement check takes a cell inside another group's region for a misplaced one.
  set spine_y1 [expr {[$box yMin] + $lane_height - $spine_band}]
  set spine_y2 [expr {[$box yMin] + $lane_height + round($::env(LANE_CHANNEL) * $dbu) + $spine_band}]
  set region [odb::dbRegion_create $block pocket_$pocket]
  odb::dbBox_create $region $x1 $y1 $x2 $spine_y1
  odb::dbBox_create $region $x1 $spine_y2 $x2 $y2
  $region setRegionType INCLUSIVE
  dict set groups $pocket [odb::dbGroup_create $region pocket_$pocket]
  dict lappend members $pocket g_lane\[$lane\].g_present.u_lane_stage

  set spine_region [odb::dbRegion_create $block spine_$pocket]
  odb::dbBox_create $spine_region $x1 $spine_y1 $x2 $spine_y2
  $spine_region setRegionType INCLUSIVE
  dict set groups spine_$pocket [odb::dbGroup_create $spine_region spine_$pocket]
  dict lappend members spine_$pocket g_pocket\[$pocket\].u_spine_stage
  if {[expr {$lane + 1}] in $lane_numbers} {
    dict lappend members $pocket g_lane\[[expr {$lane + 1}]\].g_present.u_lane_stage
  }
}

set pocket_numbers [lsort -integer [lsearch -all -inline -regexp [dict keys $groups] {^[0-9]+$}]]
set pockets [llength $pocket_numbers]
if {$pockets == 0} {
  error "pockets: no lane in the lower row"
}
set columns [lsort -integer -unique [lmap lane $lane_numbers {expr {$lane / 2}}]]
if {$columns ne $pocket_numbers || [lindex $columns end] != $pockets - 1} {
  error "pockets: lanes [lsort -integer $lane_numbers] do not fill columns 0 to [expr {$pockets - 1}]"
}
set middle [expr {($pockets - 1) / 2}]
dict lappend members 0 u_dispatch dispatch_release
dict lappend members $middle u_regs u_tap u_mbist u_event_count u_axil_reset gathered_done gathered_fail
dict lappend members [expr {$pockets - 1}] u_collect
puts "pockets: $pockets pockets, dispatcher in 0, registers in $middle, collector in [expr {$pockets - 1}]"

# A unit that matches no cell has been renamed or lost in synthesis, and would be left to float.
set placed_in {}
set matched {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  dict for {pocket prefixes} $members {
    foreach prefix $prefixes {
      # A unit is matched by its module's name, a register of the top itself by its own name.
      if {[string first "$prefix." $name] == 0 || [string first "$prefix\[" $name] == 0} {
        [dict get $groups $pocket] addInst $inst
        dict incr placed_in $pocket
        dict incr matched $prefix
      }
    }
  }
}
dict for {pocket prefixes} $members {
  foreach prefix $prefixes {
    if {![dict exists $matched $prefix]} {
      error "pockets: no cell of $prefix for pocket $pocket"
    }
    puts "pockets: pocket $pocket takes [dict get $matched $prefix] cells of $prefix"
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

