# One session a view: LANE_VIEW is lef, slow, typical or fast.
set view $::env(LANE_VIEW)
set view_dir $::env(LANE_VIEW_DIR)
file mkdir $view_dir

read_db $::env(LANE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LEF ABSTRACT
if {$view eq "lef"} {
  source [file join [file dirname [info script]] notch.tcl]
  lassign [notch_corner] notch_x notch_y
  set die [$block getDieArea]

  # The notch blockages only keep the lane's own router out. The abstract must leave the notch open, so
  # that the top can place and route there.
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "notch: $removed blockages removed"

  # The M6 blockages over the M5 pins' inner ends (route_pins.tcl) only keep the lane's own wires off; the
  # top's vias onto those pins land there.
  set pin_ends 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    if {([$box yMax] == $notch_y && [$box xMin] >= $notch_x) || ([$box xMax] == $notch_x && [$box yMin] >= $notch_y)} {
      odb::dbObstruction_destroy $obstruction
      incr pin_ends
    }
  }
  puts "notch: $pin_ends pin-end blockages removed"

  # Shapes are grown only by the least spacing. Grown further, they merge into blocks that close the
  # stretch between the pins and the notch edge, and the top's router finds no access to some pins.
  set lef_file $view_dir/zdec_lane.lef
  write_abstract_lef -bloat_factor 1 $lef_file

  # The unbloated abstract gives the exact wires at the pins (lane_abstract.py).
  write_abstract_lef -bloat_factor 0 $view_dir/zdec_lane_exact.lef

  # NOTCH CHECK
  # No rectangle on M1 to M6 in the written LEF, pin or obstruction, may reach into the notch. The rails
  # and via stacks centred on the notch's south edge reach up to 25 nm past it, bloat included, and count
  # as its edge.
  set notch_left [expr {double($notch_x) / $dbu}]
  set notch_bottom [expr {double($notch_y) / $dbu}]
  set edge_band 0.025
  set lane_layers {M1 M2 M3 M4 M5 M6}
  set layer ""
  set intruders 0
  set deepest 0.0
  set lef [open $lef_file]
  while {[gets $lef line] >= 0} {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        lassign [lrange $words end-3 end] x1 y1 x2 y2
        if {$layer ni $lane_layers} {
          continue
        }
        set depth [expr {min($x2 - $notch_left, $y2 - $notch_bottom)}]
        if {$depth > $deepest} {
          set deepest $depth
        }
        if {$depth > $edge_band} {
          puts "notch: $layer rectangle $x1 $y1 $x2 $y2 reaches [format %.3f $depth] um into the notch"
          incr intruders
        }
      }
    }
  }
  close $lef
  if {$intruders > 0} {
    file delete $lef_file
    error "notch: $intruders rectangles of the abstract reach into the notch"
  }
  puts "notch: clear from ($notch_left, $notch_bottom), deepest edge shape [format %.3f $deepest] um"

  # NOTCH CORNER
  # The top reads the corner from here rather than from the rule, so both levels use the same snapped edge.
  set corner_file [open $view_dir/zdec_lane.notch w]
  puts $corner_file "$notch_left $notch_bottom"
  close $corner_file
  exit
}

# TIMING VIEW
# One corner a session, so that the view takes no other corner's delays. The SDC skips its driving
# cells once lane_views exists, so no arc carries the clock driver's delay.
set corner_tag [dict get {slow SS typical TT fast FF} $view]
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $::env(KIT_LIB)/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $::env(KIT_LIB)/$macro.lib
}

# The views are written from the routed tree, so the clock is propagated and the port budgets count from
# the registers' mean arrival, as in the lane's own repair.
set lane_views 1
set lane_mode func
set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name zdec_lane_$view -cell_name zdec_lane $view_dir/zdec_lane_$view.lib
