# One session a view: TOP_VIEW is lef, slow, typical or fast.
set view $::env(TOP_VIEW)
set view_dir $::env(TOP_VIEW_DIR)
file mkdir $view_dir

# LIBRARIES
# Each corner's view reads only that corner's cells and lane view, so that no arc takes another corner's
# delays. The abstract needs no timing.
if {$view ne "lef"} {
  set corner_tag [dict get {slow SS typical TT fast FF} $view]
  foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [lindex [glob $::env(KIT_LIB)/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib] 0]
    }
  }
  read_liberty $::env(LANE_VIEWS)/zdec_lane_$view.lib
}

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LEF ABSTRACT
if {$view eq "lef"} {
  # Supply enters at the bumps, on a 50 um grid with VDD and VSS in a checkerboard. The pins are the
  # pieces of each bump's M9 straps under its 16 um pad, added to this session's copy of the top only.
  set die [$block getDieArea]
  set pitch [expr {50 * $dbu}]
  set half_pad [expr {8 * $dbu}]
  set m9 [[ord::get_db_tech] findLayer M9]
  set pieces {VDD 0 VSS 0}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    for {set column 0} {($column + 0.5) * $pitch < [$die xMax]} {incr column} {
      for {set row 0} {($row + 0.5) * $pitch < [$die yMax]} {incr row} {
        if {(($column + $row) % 2 ? "VSS" : "VDD") ne $net_name} {
          continue
        }
        set x [expr {round(($column + 0.5) * $pitch)}]
        set y [expr {round(($row + 0.5) * $pitch)}]
        foreach strap $straps {
          lassign $strap x1 y1 x2 y2
          if {$x2 <= $x - $half_pad || $x1 >= $x + $half_pad || $y2 <= $y - $half_pad || $y1 >= $y + $half_pad} {
            continue
          }
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m9 [expr {max($x1, $x - $half_pad)}] [expr {max($y1, $y - $half_pad)}] \
            [expr {min($x2, $x + $half_pad)}] [expr {min($y2, $y + $half_pad)}]
          $bpin setPlacementStatus FIRM
          dict incr pieces $net_name
        }
      }
    }
  }
  puts "supply pins: [dict get $pieces VDD] VDD and [dict get $pieces VSS] VSS pieces on M9"
  if {[dict get $pieces VDD] == 0 || [dict get $pieces VSS] == 0} {
    error "supply pins: a supply has no M9 strap under its bumps"
  }

  # Every layer that the top uses is blocked outright, apart from the pins, since the block is routed on
  # M1 to M7 across the whole die.
  write_abstract_lef -bloat_occupied_layers $view_dir/zdec.lef
  exit
}

# TIMING VIEW
# The SDC skips its driving cells once top_views exists, so no arc carries the clock driver's delay. The
# views are written from the routed trees, so the clock is propagated and the port budgets count from the
# registers' mean arrival, as in the top's own repair.
set top_views 1
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
write_timing_model -library_name zdec_$view -cell_name zdec $view_dir/zdec_$view.lib
