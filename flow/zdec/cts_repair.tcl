source [file join [file dirname [info script]] route_report.tcl]

# TIMING AFTER THE TREE
# The SDC is read again with the tree in place, so that the port budgets count from the registers' mean
# clock arrival. Reading it defines the clocks anew, which makes them ideal again.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
top_stage_report cts_built

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# NOTCH CELLS
# The moves of the placed top cells are only counted here, since repair may move its own buffers far. The
# top's placement check judges the cells against each L, and a lane cover that lost its FIRM status stops
# the step.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set moved 0
set farthest 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::top_placed_at $name]} {
    continue
  }
  lassign [dict get $::top_placed_at $name] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$distance > 0} {
    incr moved
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts "STAGE cts_repaired moved_cells $moved farthest [format %.2f [expr {double($farthest) / $dbu}]] um"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {zdec_lane_bar zdec_lane_arm} && [$inst getPlacementStatus] ne "FIRM"} {
    error "lane covers: [$inst getName] is [$inst getPlacementStatus]"
  }
}

uncover_lanes
estimate_parasitics -placement
top_stage_report cts_repaired
