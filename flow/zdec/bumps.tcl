# BUMPS
# Bumps stand on a 50 um grid across the die, VDD and VSS in a checkerboard. Each bump feeds the M9 strap
# of its own net that runs under it, and the pad's 16 um covers that strap at three points, which are
# written as the supply sources for the IR drop analysis.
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
    set best ""
    foreach strap [dict get $straps $net_name] {
      lassign $strap x1 y1 x2 y2
      set distance [expr {abs(($x1 + $x2) / 2 - $x)}]
      if {$y1 <= $y - $pad / 2 && $y2 >= $y + $pad / 2 && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance [expr {($x1 + $x2) / 2}]]
      }
    }
    if {$best eq "" || [lindex $best 0] > $pad / 2} {
      error "bumps: no $net_name strap on M9 under the bump at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    foreach offset {-6 0 6} {
      dict lappend sources $net_name [format {["M9", %.3f, %.3f]} \
        [expr {double([lindex $best 1]) / $dbu}] [expr {double($y) / $dbu + $offset}]]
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
