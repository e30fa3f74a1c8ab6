# BUMPS
# Bumps stand on a 50 um grid across the die, VDD and VSS in a checkerboard. Each bump's 16 um pad covers
# two or three M9 straps of its own net, and each of them at three points; these are written as the
# supply sources for the IR drop analysis.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set pitch [expr {50 * $dbu}]
set pad [expr {16 * $dbu}]
set m9 [[ord::get_db_tech] findLayer M9]

set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set sources {VDD {} VSS {}}
set bumps 0
for {set column 0} {($column + 0.5) * $pitch < [$die xMax]} {incr column} {
  for {set row 0} {($row + 0.5) * $pitch < [$die yMax]} {incr row} {
    set x [expr {round(($column + 0.5) * $pitch)}]
    set y [expr {round(($row + 0.5) * $pitch)}]
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set covered {}
    foreach strap [dict get $straps $net_name] {
      lassign $strap x1 y1 x2 y2
      if {$x1 >= $x - $pad / 2 && $x2 <= $x + $pad / 2 && $y1 <= $y - $pad / 2 && $y2 >= $y + $pad / 2} {
        lappend covered [expr {($x1 + $x2) / 2}]
      }
    }
    if {[llength $covered] < 2} {
      error "bumps: [llength $covered] $net_name straps on M9 under the bump at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    foreach strap_x [lsort -integer $covered] {
      foreach offset {-6 0 6} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} \
          [expr {double($strap_x) / $dbu}] [expr {double($y) / $dbu + $offset}]]
      }
    }
    incr bumps
  }
}

set bump_file [open $::env(TOP_WORK)/bumps.toml w]
puts $bump_file "\[power\]"
foreach net_name {VDD VSS} {
  puts $bump_file "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $bump_file
puts "bumps: $bumps bumps, sources in $::env(TOP_WORK)/bumps.toml"
