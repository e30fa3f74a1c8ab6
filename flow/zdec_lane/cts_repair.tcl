source [file join [file dirname [info script]] stage_report.tcl]

# SRAM CLOCK PINS
# Each SRAM gets a copy of the leaf buffer of its own clock's tree that stands nearest its clock pin. The
# copy hangs on the same branch as that leaf and is placed at the pin, so the SRAM is clocked at the depth
# of the registers around it without loading their leaf. A leaf is a tree net that reaches a register.
proc lane_tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set master [[[$term getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFF|DHL|DLL)} $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc lane_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc lane_signal_term {inst output} {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {$output ? [$term isOutputSignal] : [$term isInputSignal]} {
      return $term
    }
  }
  error "no signal pin on [$inst getName]"
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach entry $::lane_sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set term [$inst findITerm clk]
  set pin [$term getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest NULL
  set nearest_distance ""
  foreach leaf [lane_tree_leaves [$block findNet $net_name]] {
    set driver [lane_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    $term connect [$block findNet $net_name]
    puts "clock tree: $inst_name back on $net_name, which has no register leaf"
    continue
  }

  # The buffer and its net take different names: a netlist cannot hold a cell and a wire of one name.
  set name "[string map {. _} $inst_name]_clock"
  set copy [odb::dbInst_create $block [$nearest getMaster] "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [lane_signal_term $copy 1] connect $net
  $term connect $net
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED

  # The macro pin and its wire load the copy more than a leaf's registers load theirs, so the copy may sit
  # one level higher in the tree. The branch that brings the SRAM's clock nearest its neighbours' is kept.
  set leaf [[lane_signal_term $nearest 1] getNet]
  set neighbour ""
  foreach load [$leaf getITerms] {
    if {![$load isOutputSignal] && [regexp {^(SDFH|DFF|DHL|DLL)} [[[$load getInst] getMaster] getName]]} {
      set neighbour "[[$load getInst] getName]/[[$load getMTerm] getName]"
      break
    }
  }
  set branches [list [[lane_signal_term $nearest 0] getNet]]
  set parent [lane_driver [lindex $branches 0]]
  if {$parent ne "NULL" && [regexp {^(BUF|HB)} [[$parent getMaster] getName]]} {
    lappend branches [[lane_signal_term $parent 0] getNet]
  }
  set input [lane_signal_term $copy 0]
  set best_branch ""
  set best_gap ""
  foreach branch $branches {
    $input disconnect
    $input connect $branch
    estimate_parasitics -placement
    set gap [expr {abs([get_property [get_pins $inst_name/clk] arrival_max_rise] - [get_property [get_pins $neighbour] arrival_max_rise])}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best_branch $branch
      set best_gap $gap
    }
  }
  $input disconnect
  $input connect $best_branch
  puts "clock tree: $inst_name on $name, a copy of [$nearest getName] from [format %.1f [expr {double($nearest_distance) / $dbu}]] um away, on [$best_branch getName], [format %.1f $best_gap] ps from $neighbour"
}
global_connect
detailed_placement

# TIMING AFTER THE TREE
# The SDC is read again with the tree in place, so that the port budgets count from the registers' mean
# clock arrival. Reading it defines the clock anew, which makes it ideal again.
set ::clock_tree_built 1
source $::env(LANE_FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
lane_stage_report cts_built

# SCAN ENABLE TREE
# scan_en reaches every flop and clock gate, so it must arrive through a buffer tree that placement repair
# built. No net of that tree may drive more than 64 enable pins.
set enable_nets [list [$block findNet scan_en]]
set enable_buffers 0
set widest 0
while {[llength $enable_nets]} {
  set net [lindex $enable_nets 0]
  set enable_nets [lrange $enable_nets 1 end]
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr enable_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend enable_nets [$output getNet]
        }
      }
    } else {
      incr loads
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan_en: $enable_buffers buffers, at most $widest enable pins on one net"
if {$widest > 64} {
  error "scan_en has a net with $widest enable pins"
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
lane_stage_report cts_repaired
