# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails in the top's rows, vertical M7 straps over the whole die, and the M8 and M9 mesh under the bumps.
# M8 and M9 are thin (0.4 ohm a square) and the kit allows straps of 2 um at most, so both layers carry
# straps of 2 um at a 3 um pitch, VDD and VSS in turn. Every bump then lands on two or three straps of its
# own net (bumps.tcl), and the mesh spreads each bump's current with about a sixth of the drop of single
# straps at a 50 um pitch.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The default via arrays from M6 to M7 and from M8 to M9 break the kit's spacing rules. Two rows of two
# cuts meet the minimum cut rule of the 2 um straps.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 2 -max_columns 2

# LANE PINS
# The lanes' supply pins are their M6 straps. The M7 straps cross them and drop vias at a wider cut pitch,
# since the default V6 arrays break the spacing rule. The lanes are covered while the grid is built, and
# the bar of each cover carries the lane's supply pins.
define_pdn_grid -name lanes -macro -cells {zdec_lane_bar} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
