# SCAN ENABLE
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set enable_term [$block findBTerm $enable_port]
if {$enable_term eq "NULL"} {
  error "scan swap: no port $enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_port]
  $enable_term connect $enable_net
}

set exclude_patterns [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# FLOPS
# Rule: a flop with an asynchronous reset or set (DFFASRHQN) stays out of the chains, because no scan flop
# of the kit has one. These are the TAP's and the reset synchronizers' flops. Instances that match a
# pattern in SCAN_EXCLUDE stay out as well.
set swapped 0
set excluded 0
set asynchronous 0
array set by_master {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    incr asynchronous
    continue
  }
  if {![string match DFF* $master_name]} {
    continue
  }
  set keep_out 0
  foreach pattern $exclude_patterns {
    if {[string match $pattern [$inst getName]]} {
      set keep_out 1
    }
  }
  if {$keep_out} {
    incr excluded
    continue
  }
  lappend plain_flops $inst
}

# Each flop is rebuilt as the scan flop of the same drive and Vt, in place, with D, CLK and QN kept and SE
# on scan_en. SI stays open until the chains are stitched after the first global placement.
foreach inst $plain_flops {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123]_.*)$} $master_name -> suffix]} {
    error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDFH$suffix]
  if {$scan_master eq "NULL"} {
    error "scan swap: SDFH$suffix is not in the loaded LEF"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  if {$status ni {NONE UNPLACED}} {
    $scan_flop setPlacementStatus $status
  }

  incr swapped
  incr by_master(SDFH$suffix)
}

# CLOCK GATES
# Gates that synthesis inferred may have SE tied low, so every ICG test enable goes to scan_en.
set gates 0
set gates_moved 0
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
foreach inst $clock_gates {
  set enable_pin [$inst findITerm SE]
  if {$enable_pin eq "NULL"} {
    continue
  }
  incr gates
  set net [$enable_pin getNet]
  if {$net ne $enable_net} {
    if {$net ne "NULL"} {
      $enable_pin disconnect
      # A tie cell left driving nothing goes too.
      set drivers [lmap term [$net getITerms] {$term getInst}]
      if {[llength $drivers] == 1 && [llength [$net getBTerms]] == 0 && \
          [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
        odb::dbInst_destroy [lindex $drivers 0]
        odb::dbNet_destroy $net
      }
    }
    $enable_pin connect $enable_net
    incr gates_moved
  }
}

# COUNTS
foreach master [lsort [array names by_master]] {
  puts "scan swap: $by_master($master) x $master"
}
puts "scan swap: $swapped flops swapped, $asynchronous with asynchronous reset or set kept out, $excluded excluded by name"
puts "scan swap: $gates clock gates with SE on $enable_port ($gates_moved reconnected)"
