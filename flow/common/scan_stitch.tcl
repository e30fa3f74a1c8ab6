# SCAN CHAIN STITCHING
# Runs after the first global placement. The die is cut into as many regions of equal flop count as there
# are chains, and each region is walked in a serpentine of horizontal stripes. Chain k runs from
# scan_in[SCAN_FIRST_PORT + k] to scan_out[SCAN_FIRST_PORT + k]. SDFH has only QN, so every chain inverts.

proc scan_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc scan_center {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Follows clock gates and buffers back to the clock port, so that flops behind a gate of clk count as clk.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next ""
    foreach pin {CLK A} {
      set term [$driver findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set next [$term getNet]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  return [$net getName]
}

proc scan_matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The net that carries an output pin, made if the pin drives nothing yet.
proc scan_output_net {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Moves a port off its old net and drops the tie cell that fed only that port.
proc scan_take_port {port} {
  set old [$port getNet]
  if {$old eq "NULL"} {
    return
  }
  $port disconnect
  set loads 0
  set ties {}
  foreach term [$old getITerms] {
    if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
      lappend ties [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}

# A lockup latch, transparent while its clock is low, between a flop's output net and the next element.
proc scan_lockup {name from_net clock_net location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [scan_setting SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_R]]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $from_net
  [$latch findITerm CLK] connect $clock_net
  set dbu [$block getDefUnits]
  $latch setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $latch setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out_net
  return $out_net
}

# LANE CHAINS AT THE TOP
# Chain k of an upper lane and chain k of the lower lane that faces it become one chain through a lockup
# latch in their pocket: scan_in[first + k] enters the upper lane, and scan_out[first + k] leaves the lower.
# The lane is a block here, so its scan pins are instance pins of the abstract.
proc scan_join_lanes {upper lower first} {
  set block [ord::get_db_block]
  set lane_chains [scan_setting SCAN_LANE_CHAINS 8]
  set in_port [scan_setting SCAN_IN_PORT scan_in]
  set out_port [scan_setting SCAN_OUT_PORT scan_out]
  set upper_inst [$block findInst $upper]
  set lower_inst [$block findInst $lower]
  if {$upper_inst eq "NULL" || $lower_inst eq "NULL"} {
    error "scan join: no lane $upper or $lower"
  }
  set clock_net [[$upper_inst findITerm clk] getNet]

  for {set k 0} {$k < $lane_chains} {incr k} {
    set index [expr {$first + $k}]
    set top_in [$block findBTerm "$in_port\[$index\]"]
    set top_out [$block findBTerm "$out_port\[$index\]"]
    set upper_in [$upper_inst findITerm "scan_in\[$k\]"]
    set upper_out [$upper_inst findITerm "scan_out\[$k\]"]
    set lower_in [$lower_inst findITerm "scan_in\[$k\]"]
    set lower_out [$lower_inst findITerm "scan_out\[$k\]"]

    # The RTL ties the lane scan inputs low and leaves the outputs open.
    foreach term [list $upper_in $lower_in $upper_out $lower_out] {
      if {[$term getNet] ne "NULL"} {
        $term disconnect
      }
    }
    scan_take_port $top_out

    set in_net [$top_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_join_in_$index"]
      $top_in connect $in_net
    }
    $upper_in connect $in_net

    set middle [odb::dbNet_create $block "scan_join_${index}_upper"]
    $upper_out connect $middle
    set location [scan_center $upper_out]
    set latched [scan_lockup "scan_join_lockup_$index" $middle $clock_net $location]
    $lower_in connect $latched

    set out_net [odb::dbNet_create $block "scan_join_${index}_lower"]
    $lower_out connect $out_net
    $top_out connect $out_net
    puts "scan join: $in_port\[$index\] -> $upper chain $k -> lockup -> $lower chain $k -> $out_port\[$index\]"
  }
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FIRST PLACEMENT
# The footprint places every pin, so the flow skips its placement without pins and no cell has a location
# yet. One global placement here gives the locations that order the chains.
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  if {[llength [info procs place_density_with_lb_addon]]} {
    set first_density [place_density_with_lb_addon]
  } else {
    set first_density $::env(PLACE_DENSITY)
  }
  global_placement -density $first_density
}

# SETTINGS
set chain_count [scan_setting SCAN_CHAINS 8]
set balance_limit [scan_setting SCAN_BALANCE 10]
set first_port [scan_setting SCAN_FIRST_PORT 0]
set in_port [scan_setting SCAN_IN_PORT scan_in]
set out_port [scan_setting SCAN_OUT_PORT scan_out]
set output_lockup [scan_setting SCAN_OUTPUT_LOCKUP 1]
# Synchronizer first stages are named meta, after the register in the synchronizer.
set sync_patterns [scan_setting SCAN_SYNC_FIRST_STAGE {*.meta *.meta$* *.meta_reg*}]

# SCAN FLOPS
set flops {}
array set clock_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![info exists clock_of($clock_net)]} {
    set clock_of($clock_net) [scan_clock_root $clock_net]
  }
  lappend flops [list $inst {*}[scan_center $inst] $clock_of($clock_net)]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count scan flops for $chain_count chains"
}

# CHAIN LENGTHS
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count)}]
}

# REGIONS
# Rows and columns of regions are chosen so that a region is as near square as the flops' spread allows.
set xs [lmap flop $flops {lindex $flop 1}]
set ys [lmap flop $flops {lindex $flop 2}]
set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
set region_rows 1
set best_shape ""
for {set rows 1} {$rows <= $chain_count} {incr rows} {
  if {$chain_count % $rows} {
    continue
  }
  set columns [expr {$chain_count / $rows}]
  set shape [expr {abs(log(($spread_y / $rows + 1.0) / ($spread_x / $columns + 1.0)))}]
  if {$best_shape eq "" || $shape < $best_shape} {
    set best_shape $shape
    set region_rows $rows
  }
}
set region_columns [expr {$chain_count / $region_rows}]

set by_y [lsort -real -index 2 $flops]
set regions {}
set start 0
for {set row 0} {$row < $region_rows} {incr row} {
  set row_lengths [lrange $lengths [expr {$row * $region_columns}] [expr {($row + 1) * $region_columns - 1}]]
  set row_size [tcl::mathop::+ {*}$row_lengths]
  set row_flops [lsort -real -index 1 [lrange $by_y $start [expr {$start + $row_size - 1}]]]
  incr start $row_size
  set column_start 0
  foreach size $row_lengths {
    lappend regions [lrange $row_flops $column_start [expr {$column_start + $size - 1}]]
    incr column_start $size
  }
}

# SERPENTINE ORDER
# The stripe height sqrt(3 A / n) balances the step along a stripe against the step across it. Of the four
# ways to walk the stripes, the one with the shortest wire to both scan pins is kept.
proc scan_serpentine {region from_bottom from_left} {
  set xs [lmap flop $region {lindex $flop 1}]
  set ys [lmap flop $region {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1.0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min + 1.0}]
  set stripe [expr {max(0.27, sqrt(3.0 * $width * $height / [llength $region]))}]
  set stripes [expr {max(1, round($height / $stripe))}]
  set keyed {}
  foreach flop $region {
    set band [expr {min($stripes - 1, int(([lindex $flop 2] - $y_min) / $height * $stripes))}]
    if {!$from_bottom} {
      set band [expr {$stripes - 1 - $band}]
    }
    set x [lindex $flop 1]
    if {($band % 2 == 0) != $from_left} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set index [expr {$first_port + $k}]
  set in_term [$block findBTerm "$in_port\[$index\]"]
  set out_term [$block findBTerm "$out_port\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan stitch: no port $in_port\[$index\] or $out_port\[$index\]"
  }
  set in_location [scan_center [lindex [$in_term getBPins] 0]]
  set out_location [scan_center [lindex [$out_term getBPins] 0]]
  set best ""
  foreach from_bottom {1 0} {
    foreach from_left {1 0} {
      set order [scan_serpentine [lindex $regions $k] $from_bottom $from_left]
      set cost [expr {[scan_distance $in_location [lrange [lindex $order 0] 1 2]] + \
                      [scan_distance [lrange [lindex $order end] 1 2] $out_location]}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set chosen $order
      }
    }
  }

  # One segment per clock, so that a chain changes clock as seldom as it can; the largest clock goes first.
  set clocks {}
  foreach flop $chosen {
    dict incr clocks [lindex $flop 3]
  }
  set clock_order [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $clocks] {set name}]
  set segments {}
  foreach clock $clock_order {
    set segment {}
    foreach flop $chosen {
      if {[lindex $flop 3] eq $clock} {
        lappend segment $flop
      }
    }
    # No segment may end on a synchronizer's first stage: the last flop that is not one goes to the end.
    set last_good -1
    for {set i [expr {[llength $segment] - 1}]} {$i >= 0} {incr i -1} {
      set name [[lindex $segment $i 0] getName]
      if {![scan_matches_any $name $sync_patterns]} {
        set last_good $i
        break
      }
    }
    if {$last_good < 0} {
      error "scan stitch: chain $k has only synchronizer first stages on $clock"
    }
    set segment [concat [lreplace $segment $last_good $last_good] [list [lindex $segment $last_good]]]
    lappend segments $segment
  }
  lappend chains [list $k $in_term $out_term $segments]
}

# STITCHING
set report {}
set scan_wire 0.0
set latches 0
foreach chain $chains {
  lassign $chain k in_term out_term segments
  set index [expr {$first_port + $k}]

  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$in_port\[$index\]"]
    $in_term connect $net
  }
  set previous [scan_center [lindex [$in_term getBPins] 0]]
  set position 0
  set segment_index 0
  foreach segment $segments {
    foreach flop $segment {
      lassign $flop inst x y clock
      [$inst findITerm SI] connect $net
      set scan_wire [expr {$scan_wire + [scan_distance $previous [list $x $y]]}]
      set previous [list $x $y]
      lappend report [format "%-5d %-8d %-6s %-60s %s" $k $position flop [$inst getName] $clock]
      incr position
      set net [scan_output_net [$inst findITerm QN] "scan_chain_${index}_$position"]
    }

    # Lockup latch where the clock changes, and at the scan output where the chain leaves the partition.
    incr segment_index
    set at_end [expr {$segment_index == [llength $segments]}]
    if {!$at_end || $output_lockup} {
      set clock_net [[$inst findITerm CLK] getNet]
      set name [expr {$at_end ? "scan_lockup_out_$index" : "scan_lockup_${index}_$position"}]
      set net [scan_lockup $name $net $clock_net $previous]
      lappend report [format "%-5d %-8s %-6s %-60s %s" $k - lockup $name $clock]
      incr latches
    }
  }

  scan_take_port $out_term
  $out_term connect $net
  set scan_wire [expr {$scan_wire + [scan_distance $previous [scan_center [lindex [$out_term getBPins] 0]]]}]
}

# CHECKS
set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan stitch: $flop_count flops in $chain_count chains of $shortest to $longest, $region_rows x $region_columns regions"
puts "scan stitch: $latches lockup latches, [format %.0f $scan_wire] um of scan wire by Manhattan estimate"
if {$open_inputs > 0} {
  error "scan stitch: $open_inputs scan flops with SI open"
}
if {$longest - $shortest > $balance_limit} {
  error "scan stitch: chains differ by [expr {$longest - $shortest}] flops, over $balance_limit"
}

# CHAIN REPORT
set report_file [file join $::env(REPORTS_DIR) scan_chains.txt]
set channel [open $report_file w]
puts $channel [format "%-5s %-8s %-6s %-60s %s" chain position kind instance clock]
puts $channel [join $report \n]
close $channel
puts "scan stitch: chain order in $report_file"

# The top joins its lane chains pairwise; SCAN_LANE_PAIRS lists upper lane, lower lane and first port.
foreach {upper lower first} [scan_setting SCAN_LANE_PAIRS {}] {
  scan_join_lanes $upper $lower $first
}
