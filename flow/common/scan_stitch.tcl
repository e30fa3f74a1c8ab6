# PROCEDURES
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

proc scan_pin_center {term} {
  scan_center [lindex [$term getBPins] 0]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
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

# The net that carries an output pin, made if the pin drives nothing yet.
proc scan_output_net {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Removes a net, with the tie cell that drives it, once it feeds nothing.
proc scan_drop_if_unused {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] || ![string match TIE* [[[$term getInst] getMaster] getName]]} {
      return
    }
    lappend ties [$term getInst]
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Removes repeaters that the placer put on a scan connection once they feed nothing, back to the flop.
proc scan_drop_idle_repeaters {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        return
      }
      set driver [$term getInst]
    }
    if {$driver eq "" || ![scan_is_repeater $driver]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Moves a port off its old net.
proc scan_take_port {port} {
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    scan_drop_if_unused $old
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

# CHAIN TRACING
# The chain elements that a net feeds, through repeaters: each as kind, object and the pin on the net.
proc scan_chain_loads {net {via ""}} {
  set found {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [string match "[scan_setting SCAN_OUT_PORT scan_out]*" [$term getName]]} {
      lappend found [list port $term [expr {$via eq "" ? $term : $via}]]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    set entry [expr {$via eq "" ? $term : $via}]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $entry]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst $entry]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list lane $term $entry]
    } elseif {[scan_is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_chain_loads [$output getNet] $entry]
        }
      }
    }
  }
  return $found
}

# Follows one chain from its scan input port. Gives the net that feeds the first element, the elements
# (kind and instance) and the pin through which the last element reaches the scan output port.
proc scan_trace {in_term} {
  set net [$in_term getNet]
  set start_net ""
  set elements {}
  for {set guard 0} {$net ne "NULL" && $guard < 1000000} {incr guard} {
    set next [scan_chain_loads $net]
    if {[llength $next] != 1} {
      error "scan trace: net [$net getName] feeds [llength $next] chain elements"
    }
    lassign [lindex $next 0] kind object via
    if {$kind eq "port"} {
      return [list $start_net $elements $via]
    }
    if {$kind eq "lane"} {
      error "scan trace: chain from [$in_term getName] enters [[$object getInst] getName]"
    }
    if {$start_net eq ""} {
      set start_net [[$object findITerm [expr {$kind eq "flop" ? "SI" : "D"}]] getNet]
    }
    lappend elements [list $kind $object]
    set net [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
  error "scan trace: chain from [$in_term getName] has no end"
}

# ORDERING
# Nearest-neighbour order, grown from a point flop by flop to the nearest one left.
proc scan_nearest {flops from} {
  set remaining $flops
  set order {}
  lassign $from x y
  while {[llength $remaining]} {
    set best_index 0
    set best_distance 1e30
    set index 0
    foreach flop $remaining {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set flop [lindex $remaining $best_index]
    lappend order $flop
    set remaining [lreplace $remaining $best_index $best_index]
    set x [lindex $flop 1]
    set y [lindex $flop 2]
  }
  return $order
}

# Serpentine of horizontal stripes. The stripe height sqrt(3 A / n) balances the step along a stripe
# against the step across it.
proc scan_serpentine {flops from_bottom from_left} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1.0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min + 1.0}]
  set stripe [expr {max(0.27, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set stripes [expr {max(1, round($height / $stripe))}]
  set keyed {}
  foreach flop $flops {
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

proc scan_order_length {order from to} {
  set length 0.0
  set previous $from
  foreach flop $order {
    set here [lrange $flop 1 2]
    set length [expr {$length + [scan_distance $previous $here]}]
    set previous $here
  }
  expr {$length + [scan_distance $previous $to]}
}

# The shortest of two nearest-neighbour orders, one grown from each end, and four serpentines. No order
# ends on a synchronizer's first stage where another flop can take its place.
proc scan_best_order {flops from to sync_patterns} {
  set candidates [list [scan_nearest $flops $from] [lreverse [scan_nearest $flops $to]]]
  foreach from_bottom {1 0} {
    foreach from_left {1 0} {
      lappend candidates [scan_serpentine $flops $from_bottom $from_left]
    }
  }
  set best ""
  foreach order $candidates {
    set length [scan_order_length $order $from $to]
    if {$best eq "" || $length < $best} {
      set best $length
      set chosen $order
    }
  }
  for {set i [expr {[llength $chosen] - 1}]} {$i >= 0} {incr i -1} {
    if {![scan_matches_any [[lindex $chosen $i 0] getName] $sync_patterns]} {
      return [concat [lreplace $chosen $i $i] [list [lindex $chosen $i]]]
    }
  }
  return $chosen
}

proc scan_flop_entry {inst clock_roots} {
  upvar $clock_roots roots
  set clock_net [[$inst findITerm CLK] getNet]
  if {![info exists roots($clock_net)]} {
    set roots($clock_net) [scan_clock_root $clock_net]
  }
  list $inst {*}[scan_center $inst] $roots($clock_net)
}

# LANE CHAINS AT THE TOP
# The RTL joins chain k of an upper lane to chain k of the lower lane that faces it, through a lockup latch
# in the lower lane's stage: scan_in[first + k] enters the upper lane, and scan_out[first + k] leaves the
# lower. Each join is traced through any repeaters and listed, and a missing one stops the flow, because
# the chain would otherwise stay open and only the scan shift simulation would find it.
proc scan_join_step {label net kind {expected ""}} {
  if {$net eq "NULL"} {
    error "scan join: $label is not connected"
  }
  set loads [scan_chain_loads $net]
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne $kind} {
    set seen [lmap load $loads {lindex $load 0}]
    error "scan join: $label feeds [llength $loads] chain elements ($seen), not one $kind"
  }
  set object [lindex $loads 0 1]
  if {$kind eq "lane"} {
    set name "[[$object getInst] getName]/[[$object getMTerm] getName]"
  } else {
    set name [$object getName]
  }
  set name [string map {\\ {}} $name]
  if {$expected ne "" && $name ne $expected} {
    error "scan join: $label reaches $name, not $expected"
  }
  return $object
}

proc scan_lane_joins {upper lower first} {
  set block [ord::get_db_block]
  set lane_chains [scan_setting SCAN_LANE_CHAINS 8]
  set in_port [scan_setting SCAN_IN_PORT scan_in]
  set out_port [scan_setting SCAN_OUT_PORT scan_out]
  # Names are compared without the escapes that the netlist's bracketed names may carry.
  set upper_inst NULL
  set lower_inst NULL
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name eq $upper} {
      set upper_inst $inst
    } elseif {$name eq $lower} {
      set lower_inst $inst
    }
  }
  if {$upper_inst eq "NULL" || $lower_inst eq "NULL"} {
    error "scan join: no lane $upper or $lower"
  }
  set lane_clock [scan_clock_root [[$lower_inst findITerm clk] getNet]]

  set joins {}
  for {set k 0} {$k < $lane_chains} {incr k} {
    set index [expr {$first + $k}]
    set top_in [$block findBTerm "$in_port\[$index\]"]
    if {$top_in eq "NULL"} {
      error "scan join: no port $in_port\[$index\]"
    }
    scan_join_step "$in_port\[$index\]" [$top_in getNet] lane "$upper/scan_in\[$k\]"
    set upper_out [$upper_inst findITerm "scan_out\[$k\]"]
    set latch [scan_join_step "$upper/scan_out\[$k\]" [$upper_out getNet] latch]
    set latch_name [string map {\\ {}} [$latch getName]]
    set latch_clock [scan_clock_root [[$latch findITerm CLK] getNet]]
    if {$latch_clock ne $lane_clock} {
      error "scan join: $latch_name runs on $latch_clock, the lanes on $lane_clock"
    }
    scan_join_step "$latch_name/Q" [[$latch findITerm Q] getNet] lane "$lower/scan_in\[$k\]"
    set lower_out [$lower_inst findITerm "scan_out\[$k\]"]
    scan_join_step "$lower/scan_out\[$k\]" [$lower_out getNet] port "$out_port\[$index\]"
    lappend joins "scan join: $in_port\[$index\] -> $upper chain $k -> lockup $latch_name -> $lower chain $k -> $out_port\[$index\]"
  }
  return $joins
}

# SETTINGS
set block [ord::get_db_block]
set chain_count [scan_setting SCAN_CHAINS 8]
set balance_limit [scan_setting SCAN_BALANCE 10]
set first_port [scan_setting SCAN_FIRST_PORT 0]
set in_port [scan_setting SCAN_IN_PORT scan_in]
set out_port [scan_setting SCAN_OUT_PORT scan_out]
set output_lockup [scan_setting SCAN_OUTPUT_LOCKUP 1]
set last_clock [scan_setting SCAN_LAST_CLOCK none]
# Synchronizer first stages are named meta, after the register in the synchronizer.
set sync_patterns [scan_setting SCAN_SYNC_FIRST_STAGE {*.meta *.meta$* *.meta_reg*}]

set in_terms {}
set out_terms {}
for {set k 0} {$k < $chain_count} {incr k} {
  set index [expr {$first_port + $k}]
  set in_term [$block findBTerm "$in_port\[$index\]"]
  set out_term [$block findBTerm "$out_port\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan stitch: no port $in_port\[$index\] or $out_port\[$index\]"
  }
  lappend in_terms $in_term
  lappend out_terms $out_term
}

set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}

array set clock_of {}
if {$stitched} {
  # RE-ORDER
  # Sourced again after a later placement, the script keeps every chain's flops and lockup latches and
  # orders each segment's flops anew on their new locations. Repeaters left on a dropped connection go.
  set moved 0
  for {set k 0} {$k < $chain_count} {incr k} {
    lassign [scan_trace [lindex $in_terms $k]] start_net elements end_via
    set segments {{}}
    set latches {}
    foreach element $elements {
      lassign $element kind inst
      if {$kind eq "flop"} {
        lset segments end [concat [lindex $segments end] [list [scan_flop_entry $inst clock_of]]]
      } else {
        lappend latches $inst
        lappend segments {}
      }
    }

    set old_nets {}
    foreach segment $segments {
      foreach flop $segment {
        set term [[lindex $flop 0] findITerm SI]
        lappend old_nets [[$term getNet] getName]
        $term disconnect
      }
    }

    set net $start_net
    set from [scan_pin_center [lindex $in_terms $k]]
    foreach segment $segments latch [concat $latches {{}}] {
      if {![llength $segment]} {
        continue
      }
      set to [expr {$latch ne "" ? [scan_center $latch] : [scan_pin_center [lindex $out_terms $k]]}]
      foreach flop [scan_best_order $segment $from $to $sync_patterns] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [scan_output_net [$inst findITerm QN] "scan_reorder_[expr {$first_port + $k}]_[incr moved]"]
      }
      if {$latch ne ""} {
        foreach {pin new_net} [list D $net CLK [[$inst findITerm CLK] getNet]] {
          set term [$latch findITerm $pin]
          lappend old_nets [[$term getNet] getName]
          $term disconnect
          $term connect $new_net
        }
        set net [[$latch findITerm Q] getNet]
        set from [scan_center $latch]
      }
    }
    if {[lindex $elements end 0] eq "flop" && [$end_via getNet] ne $net} {
      lappend old_nets [[$end_via getNet] getName]
      $end_via disconnect
      $end_via connect $net
    }
    foreach name [lsort -unique $old_nets] {
      set old [$block findNet $name]
      if {$old ne "NULL"} {
        scan_drop_idle_repeaters $old
      }
    }
  }
  puts "scan stitch: chains re-ordered on the new placement"
} else {
  # FIRST PLACEMENT
  # The footprint places every pin, so the flow skips its placement without pins and no cell has a
  # location yet. One global placement here gives the locations that order the chains.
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

  # SCAN FLOPS
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [scan_flop_entry $inst clock_of]
    }
  }
  set flop_count [llength $flops]
  if {$flop_count < $chain_count} {
    error "scan stitch: $flop_count scan flops for $chain_count chains"
  }
  set lengths {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lappend lengths [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count)}]
  }

  # REGIONS
  # The flops are cut into one region of equal count per chain, in rows and columns chosen so that a
  # region is as near square as the flops' spread allows.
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

  # STITCHING
  # Chain k runs from scan_in[SCAN_FIRST_PORT + k] to scan_out[SCAN_FIRST_PORT + k]. A chain has one
  # segment per clock, the largest first, and a lockup latch wherever the clock changes and, where the
  # chain leaves the partition, at its scan output. SDFH has only QN, so every chain inverts between
  # neighbours.
  set latches 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set index [expr {$first_port + $k}]
    set in_term [lindex $in_terms $k]
    set out_term [lindex $out_terms $k]
    set region [lindex $regions $k]

    set clocks {}
    foreach flop $region {
      dict incr clocks [lindex $flop 3]
    }
    set segments {}
    foreach {clock count} [lsort -stride 2 -index 1 -integer -decreasing $clocks] {
      set segment {}
      foreach flop $region {
        if {[lindex $flop 3] eq $clock} {
          lappend segment $flop
        }
      }
      lappend segments $segment
    }

    # The chain must not end on a synchronizer's first stage, so a segment with another flop goes last.
    # Of those, the segment on SCAN_LAST_CLOCK is preferred: outside shift the scan outputs are timed from
    # that clock's falling edge, and a latch on a slower clock would open half a core cycle later.
    set last_clean -1
    set preferred -1
    for {set i 0} {$i < [llength $segments]} {incr i} {
      foreach flop [lindex $segments $i] {
        if {![scan_matches_any [[lindex $flop 0] getName] $sync_patterns]} {
          set last_clean $i
          if {[lindex $flop 3] eq $last_clock} {
            set preferred $i
          }
          break
        }
      }
    }
    if {$last_clean < 0} {
      error "scan stitch: chain $index holds only synchronizer first stages"
    }
    if {$preferred >= 0} {
      set last_clean $preferred
    }
    set segments [concat [lreplace $segments $last_clean $last_clean] [list [lindex $segments $last_clean]]]

    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_port\[$index\]"]
      $in_term connect $net
    }
    set from [scan_pin_center $in_term]
    set position 0
    set segment_index 0
    foreach segment $segments {
      set at_end [expr {[incr segment_index] == [llength $segments]}]
      set order [scan_best_order $segment $from [scan_pin_center $out_term] $sync_patterns]
      foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        incr position
        set net [scan_output_net [$inst findITerm QN] "scan_chain_${index}_$position"]
      }
      set from [lrange [lindex $order end] 1 2]
      if {!$at_end || $output_lockup} {
        set name [expr {$at_end ? "scan_lockup_out_$index" : "scan_lockup_${index}_$position"}]
        set net [scan_lockup $name $net [[$inst findITerm CLK] getNet] $from]
        incr latches
      }
    }
    scan_take_port $out_term
    $out_term connect $net
  }
  puts "scan stitch: $flop_count flops, $region_rows x $region_columns regions, $latches lockup latches"
}

# CHECKS AND CHAIN REPORT
# Every chain is traced back from its ports, so the report shows the netlist as it stands. Names are
# written as the netlist has them, without DEF escapes.
set report [list [format "%-5s %-8s %-6s %-60s %s" chain position kind instance clock]]
set counts {}
set scan_wire 0.0
for {set k 0} {$k < $chain_count} {incr k} {
  set index [expr {$first_port + $k}]
  lassign [scan_trace [lindex $in_terms $k]] start_net elements end_via
  set position 0
  set previous [scan_pin_center [lindex $in_terms $k]]
  set last_flop ""
  set clocks {}
  foreach element $elements {
    lassign $element kind inst
    set clock [lindex [scan_flop_entry $inst clock_of] 3]
    set name [string map {\\ {}} [$inst getName]]
    set scan_wire [expr {$scan_wire + [scan_distance $previous [scan_center $inst]]}]
    set previous [scan_center $inst]
    if {$kind eq "flop"} {
      lappend report [format "%-5d %-8d %-6s %-60s %s" $index $position flop $name $clock]
      incr position
      set last_flop [$inst getName]
      if {[lindex $clocks end] ne $clock} {
        lappend clocks $clock
      }
    } else {
      lappend report [format "%-5d %-8s %-6s %-60s %s" $index - lockup $name $clock]
    }
  }
  set scan_wire [expr {$scan_wire + [scan_distance $previous [scan_pin_center [lindex $out_terms $k]]]}]
  if {[scan_matches_any $last_flop $sync_patterns]} {
    error "scan stitch: chain $index ends on the synchronizer first stage $last_flop"
  }
  lappend counts $position
  puts "scan stitch: chain $index from $in_port\[$index\] to $out_port\[$index\], $position flops on [join $clocks {, }]"
}

set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
set longest [tcl::mathfunc::max {*}$counts]
set shortest [tcl::mathfunc::min {*}$counts]
puts "scan stitch: chains of $shortest to $longest flops, [format %.0f $scan_wire] um of chain by Manhattan distance"
if {$open_inputs > 0} {
  error "scan stitch: $open_inputs scan flops with SI open"
}
if {$longest - $shortest > $balance_limit} {
  error "scan stitch: chains differ by [expr {$longest - $shortest}] flops, over $balance_limit"
}

set report_file [file join $::env(REPORTS_DIR) scan_chains.txt]
set channel [open $report_file w]
puts $channel [join $report \n]
close $channel
puts "scan stitch: chain order in $report_file"

# JOINED LANE CHAINS
# SCAN_LANE_PAIRS lists upper lane, lower lane and first port of each pocket.
set joins {}
foreach {upper lower first} [scan_setting SCAN_LANE_PAIRS {}] {
  lappend joins {*}[scan_lane_joins $upper $lower $first]
}
if {[llength $joins]} {
  set join_file [file join $::env(REPORTS_DIR) scan_joins.txt]
  set channel [open $join_file w]
  puts $channel [join $joins \n]
  close $channel
  puts [join $joins \n]
  puts "scan stitch: [llength $joins] joined lane chains in $join_file"
}
