source [file join [file dirname [info script]] route_report.tcl]

# POCKET ROOTS
# Each pocket's tree hangs from its trunk tap, so that every pocket's registers sit the same number of
# stages below the taps. Where the tree builder put a root buffer between a tap and its first branch
# buffers, the buffer is taken out and the tap drives the branches. On T24 the middle pocket's root buffer
# stood 64 um south of its tap, and the stage and the detour put that pocket's port lockup latches up to
# 103 ps after the mean arrival of the port registers, over the limit of 62.5 ps.
set block [ord::get_db_block]
set roots 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_0_clock_pocket_\d+$} [$inst getName]]} {
    continue
  }
  set tap_net [[$inst findITerm A] getNet]
  set root_net [[$inst findITerm Y] getNet]
  if {![string match clock_pocket_* [$tap_net getName]]} {
    error "pocket roots: [$inst getName] is driven by [$tap_net getName], not by a trunk tap"
  }
  foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $root_net
  incr roots
}
puts "STAGE cts_roots removed $roots"

# TIMING AFTER THE TREE
# The SDC is read again with the tree in place, so that the port budgets count from the registers' mean
# clock arrival. Reading it defines the clocks anew, which makes them ideal again.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
top_stage_report cts_built

# LEAF BUFFERS IN THE POCKETS
# The tree builder's buffers join no group, so legalizing pushed the leaves of the pocket registers out of
# the pocket regions into the channels, up to 53 um from their registers, and one such leaf reached 73 ps
# of clock slew at TT (T11). A buffer whose loads all belong to one group joins that group, at the middle of
# its loads.
set block [ord::get_db_block]
set grouped 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore]} {
    continue
  }
  set output [lsearch -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set groups {}
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set load [$iterm getInst]
    set group [$load getGroup]
    lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] != 1 || [lindex $groups 0] eq ""} {
    continue
  }
  [$block findGroup [lindex $groups 0]] addInst $inst
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr grouped
}
puts "STAGE cts_leaves grouped $grouped"

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# LEAVES OF ONE LOAD
# The tree builder puts a leaf buffer on the spot of its loads, but by the end of this step the top's
# output lockup latch of scan_out[25] stood 52 um from its own leaf (T17, T18), and the leaf's BUFx2 then
# clocked the latch 77 ps after the mean of the port registers, over the limit of 62.5 ps. A leaf buffer
# (clkbuf_leaf_*) that clocks one cell alone moves beside that cell once the cells are legal, and a second
# legalizing finds it a site there.
set beside 0
set farthest_leaf 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || ![[$inst getMaster] isCore]} {
    continue
  }
  set output [lsearch -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
  if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} {
    continue
  }
  set load [[lindex $loads 0] getInst]
  if {[[$load getMaster] isBlock] || [$load getGroup] ne [$inst getGroup]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$load getLocation] load_x load_y
  set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
  if {$distance == 0} {
    continue
  }
  set farthest_leaf [expr {max($farthest_leaf, $distance)}]
  $inst setLocation $load_x $load_y
  incr beside
}
puts "STAGE cts_leaves beside_their_load $beside farthest [format %.2f [expr {double($farthest_leaf) / [$block getDefUnits]}]] um"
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
