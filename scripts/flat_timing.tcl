# SETTINGS
# FLAT_BLOCK names the hardened block's module. Each of its instances in the top gets FLAT_BLOCK_SPEF under its
# own path. With FLAT_TOP equal to FLAT_BLOCK the block is timed alone from its own SPEF.
proc flat_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "flat timing: $name is not set"
}

proc flat_file {path} {
  if {![file isfile $path]} {
    error "flat timing: no file $path"
  }
  return $path
}

# Counts the warnings that a command prints, so that a SPEF with nets the netlist lacks fails. An error
# still ends the run once the output is shown.
proc flat_warnings {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    error "flat timing: $label: $message"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if {[llength $warnings]} {
    puts [join [lrange $warnings 0 19] \n]
    lappend ::flat_faults "$label: [llength $warnings] warnings"
  }
}

set flat_faults {}
set status 0
if {[catch {
  set top [flat_setting FLAT_TOP]
  set block [flat_setting FLAT_BLOCK]
  set corner [flat_setting FLAT_CORNER]
  set report_dir [flat_setting FLAT_REPORTS]
  file mkdir $report_dir

  # LIBRARIES AND NETLISTS
  # The block's own Liberty view is never read, so that every lane links to its routed netlist.
  # The kit's Liberty has timing groups on output ports, which are reported once per cell.
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  # Tools that keep the netlist in a layout database need the LEF views before the netlist.
  if {[info exists ::env(FLAT_LEFS)]} {
    foreach lef $::env(FLAT_LEFS) {
      read_lef [flat_file $lef]
    }
  }
  foreach lib [flat_setting FLAT_LIBS] {
    read_liberty [flat_file $lib]
  }
  foreach netlist [flat_setting FLAT_NETLISTS] {
    read_verilog [flat_file $netlist]
  }
  set link_make_black_boxes 0
  link_design $top

  set instances {}
  if {$top ne $block} {
    set instances [get_cells -hierarchical -filter "ref_name == $block"]
    if {![llength $instances]} {
      error "flat timing: $top holds no instance of $block"
    }
  }

  # PARASITICS
  # FLAT_INSTANCE_SPEFS may give instances of the block SPEFs of their own, as pairs of instance path and
  # SPEF. The other instances read FLAT_BLOCK_SPEF.
  set instance_spefs {}
  if {[info exists ::env(FLAT_INSTANCE_SPEFS)]} {
    foreach {path spef} $::env(FLAT_INSTANCE_SPEFS) {
      dict set instance_spefs $path [flat_file $spef]
    }
  }
  if {$top eq $block} {
    set block_spef [flat_file [flat_setting FLAT_BLOCK_SPEF]]
    flat_warnings $block_spef [list read_spef $block_spef]
  } else {
    set top_spef [flat_file [flat_setting FLAT_TOP_SPEF]]
    flat_warnings $top_spef [list read_spef $top_spef]
    set paths {}
    foreach instance $instances {
      set path [get_full_name $instance]
      lappend paths $path
      if {[dict exists $instance_spefs $path]} {
        set spef [dict get $instance_spefs $path]
      } else {
        set spef [flat_file [flat_setting FLAT_BLOCK_SPEF]]
      }
      puts "flat timing: $path reads $spef"
      flat_warnings "$spef at $path" [list read_spef -path $path $spef]
    }
    foreach path [dict keys $instance_spefs] {
      if {$path ni $paths} {
        error "flat timing: $top holds no instance $path of $block"
      }
    }
  }

  # CONSTRAINTS
  # The mode SDC places port budgets at the mean clock arrival of the routed tree.
  set ::clock_tree_built 1
  set sdc [flat_file [flat_setting FLAT_SDC]]
  set mode [file rootname [file tail $sdc]]
  source $sdc
  set_propagated_clock [all_clocks]

  # ANNOTATION
  # Every driver whose net has a load must have complete extracted parasitics. A missing or partial one
  # means that a SPEF does not belong to the netlist it was read on. Drivers of nets without loads (unused
  # adder carries, tie outputs, an unused port) have no wire to extract.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found\s+(\d+)\s+unannotated} $annotation -> unannotated]} {
    error "flat timing: no annotation report"
  }
  # The report lists unannotated drivers, then partially annotated drivers, each followed by its loads
  # without parasitics (indented once more).
  set missing {}
  set partial {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
      set section [expr {$partially ne "" ? "partial" : "unannotated"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || [string match "  *" $line]} {
      continue
    }
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    # A port's net carries the port's name.
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net]} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      lappend missing $name
    }
  }
  puts "flat timing: $unannotated unannotated drivers, [llength $missing] of them with loads,\
    [llength $partial] partially annotated"
  if {[llength $missing]} {
    puts "flat timing: unannotated with loads: [lrange $missing 0 19]"
    lappend flat_faults "[llength $missing] drivers with loads lack parasitics"
  }
  if {[llength $partial]} {
    puts "flat timing: partially annotated: [lrange $partial 0 19]"
    lappend flat_faults "[llength $partial] drivers have loads without parasitics"
  }

  # SETUP AND HOLD
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  if {abs($setup) > 1e-3 || abs($hold) > 1e-3} {
    error "flat timing: no constrained paths"
  }
  set setup_ps [sta::time_sta_ui $setup]
  set hold_ps [sta::time_sta_ui $hold]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $report_dir/setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $report_dir/hold.rpt
  report_tns -digits 1 > $report_dir/tns.rpt

  # FLIP-FLOP SETUP
  # Latch borrowing holds the worst setup slack at 0 wherever a lockup latch borrows, and hides a slower
  # path. The worst setup slack at edge-triggered register inputs shows it; it is reported only.
  set lines [list "top $top, $mode mode, corner $corner, [llength $instances] instances of $block" \
    [format "setup worst slack %+.1f ps" $setup_ps] \
    [format "hold worst slack %+.1f ps" $hold_ps]]
  if {[catch {
    set flop_setup ""
    foreach path_end [find_timing_paths -path_delay max -to [all_registers -edge_triggered -data_pins] \
        -group_path_count 1 -sort_by_slack] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$flop_setup eq "" || $slack < $flop_setup} {
        set flop_setup $slack
      }
    }
    lappend lines [format "flop setup worst slack %+.1f ps" $flop_setup]
  } message]} {
    puts "flat timing: flop setup not measured: $message"
  }

  # WORST ENDPOINTS
  # The worst slack at each of the 2,000 worst endpoints of every path group, so that two runs on the same
  # netlist can be compared path by path; reported only.
  foreach {check delay} {setup max hold min} {
    if {[catch {
      set endpoints [open $report_dir/endpoints_$check.tsv w]
      foreach path_end [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
          -sort_by_slack] {
        puts $endpoints [format "%s\t%.2f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
      }
      close $endpoints
    } message]} {
      puts "flat timing: $check endpoints not written: $message"
    }
  }

  set summary [open $report_dir/summary.txt w]
  foreach line $lines {
    puts "flat timing: $line"
    puts $summary $line
  }
  close $summary

  if {[llength $flat_faults]} {
    error "flat timing: [join $flat_faults {; }]"
  }
  if {$setup_ps < 0 || $hold_ps < 0} {
    error "flat timing: negative slack at $corner"
  }
} message]} {
  puts "FAIL $message"
  set status 1
} else {
  puts "PASS flat timing $corner"
}
exit $status
