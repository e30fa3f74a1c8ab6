# ROUTED TIMING
# The repair at global route works on estimated wires, and sign-off found a few ps of setup or hold left
# on one or two paths. Here the routed top is extracted and repaired once more, against the ECO's SDC,
# which also holds the core-side inputs to 30 ps more than their budgets for flat timing. New and resized
# cells are legalized with the lanes covered, every other cell stays where it is, and only the nets whose
# pins changed are routed again.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_2_eco.spef
write_spef $eco_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
source $::env(TOP_ECO_SDC)
set_propagated_clock [all_clocks]
top_stage_report eco_extracted

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
cover_lanes
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
# Settings of the layout tool's own, if any
if {[info exists ::env(TOP_ECO_SETTINGS)]} {
  source $::env(TOP_ECO_SETTINGS)
}
repair_timing -setup -hold -hold_margin 10 -verbose

# A hold buffer can drive a long wire between pockets, whose slew at SS then broke the limit (T14), so slew
# is repaired after hold, and hold again after that.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10 -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
uncover_lanes

# Nets of new, resized or moved cells lose their wires and are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "STAGE eco nets_rerouted [dict size $changed]"
global_route -end_incremental
detailed_route {*}$::all_args
top_stage_report eco_repaired
