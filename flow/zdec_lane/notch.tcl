# NOTCH
# The lane is an L: its die is the bounding box, and the north-east third of its width and depth belongs to
# the top. The corner is snapped to the site and row grid.
proc notch_corner {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set x [expr {([$die xMax] - [$die xMax] / 3) / $site_width * $site_width}]
  set y [expr {([$die yMax] - [$die yMax] / 3) / $row_height * $row_height}]
  return [list $x $y]
}
