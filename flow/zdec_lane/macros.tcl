# MACRO COLUMNS
# Every macro pin is on the macro's left edge on M4, so the macros stand upright in R0 or MY. Four columns
# in two mirrored pairs face a shared pin channel each: MY | channel | R0, then MY | channel | R0. Each
# column holds one 256x128 at the top and one smaller macro below it. The history and the frame ring sit
# in the eastern pair, nearest the notch and the copy unit.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set channel 4.32
set column_gap 0.54
set stack_gap 1.08
set edge_gap 1.08

proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro in $wrapper"
}

set columns {
  {MY u_huff_ram  u_ll_ram}
  {R0 u_lit_ram   u_ml_ram}
  {MY u_frame_ram u_of_ram}
  {R0 u_hist_ram  {}}
}

set x [expr {$core_x + $edge_gap}]
foreach column $columns {
  lassign $column orient upper lower
  set big [find_macro $upper]
  set big_width [expr {double([[$big getMaster] getWidth]) / $dbu}]
  set big_height [expr {double([[$big getMaster] getHeight]) / $dbu}]
  set y [expr {$core_top - $edge_gap - $big_height}]
  place_macro -macro_name [$big getName] -location [list $x $y] -orientation $orient
  if {$lower ne ""} {
    set small [find_macro $lower]
    set small_width [expr {double([[$small getMaster] getWidth]) / $dbu}]
    set small_height [expr {double([[$small getMaster] getHeight]) / $dbu}]
    # A narrower macro keeps its pin edge on the channel.
    set small_x [expr {$orient eq "MY" ? $x + $big_width - $small_width : $x}]
    place_macro -macro_name [$small getName] -location [list $small_x [expr {$y - $stack_gap - $small_height}]] -orientation $orient
  }
  if {$orient eq "MY"} {
    set x [expr {$x + $big_width + $channel}]
  } else {
    set x [expr {$x + $big_width + $column_gap}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
