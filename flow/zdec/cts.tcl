source [file join [file dirname [info script]] cover.tcl]

# CLOCK WIRES
# The tree is estimated with M5's values, as in the lane. The platform's clock value is about two and a
# half times as resistive.
set_wire_rc -clock -layer M5

# LANE INSERTION DELAY
# The tree builder balances each lane's clk pin against the top's registers with the insertion delay of
# the lane's slow view (max_clock_tree_path on clk), so that the staging registers meet the lane's port
# registers. A view written with an ideal clock gives zero, and the pin is then balanced as a register.
set view_file [lsearch -inline [split $::env(ADDITIONAL_LIBS)] *zdec_lane_slow.lib]
set view [open $view_file]
set view_text [read $view]
close $view
set clock_pin [string first {pin("clk")} $view_text]
set tree_path [string first max_clock_tree_path $view_text $clock_pin]
if {$clock_pin < 0 || $tree_path < 0} {
  error "clock tree: no max_clock_tree_path on the lane's clk in $view_file"
}
regexp {values\("([-0-9.]+)} [string range $view_text $tree_path end] -> ::lane_insertion
puts "clock tree: lane insertion delay from the slow view $::lane_insertion ps"
if {$::lane_insertion == 0} {
  puts "clock tree: the view gives no insertion delay, so the lanes' clk pins are balanced as registers"
}

source [file join [file dirname [info script]] clock_trunk.tcl]

# LANE COVERS
# The flow legalizes the tree's cells and its own repairs, and with the lanes' outlines in place it would
# push every top cell out of the notches. The bar and arm stand in for each lane until the repair is done.
set ::top_placed_at {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    dict set ::top_placed_at [$inst getName] [$inst getLocation]
  }
}
cover_lanes
