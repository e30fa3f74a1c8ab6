# CLOCK WIRES
# The tree is routed on M4 to M6, so it is estimated with M5's values. The platform's clock value is about
# two and a half times as resistive and would make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the registers, which costs hold
# buffers on every SRAM input. The SRAM clock pins come off before the tree is built; the repair step hangs
# each one on the register tree next to it.
set ::lane_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set term [$inst findITerm clk]
  set net [$term getNet]
  if {$net eq "NULL"} {
    error "clock tree: [$inst getName] has no clock"
  }
  lappend ::lane_sram_clocks [list [$inst getName] [$net getName]]
  $term disconnect
}
puts "clock tree: [llength $::lane_sram_clocks] SRAM clock pins set aside"
