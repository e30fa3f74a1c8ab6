# PLACED DESIGN CHECKS
# Run after placement: an illegal or overlapping instance, a macro off its grid or an unconnected supply
# stops the flow here.
read_db $::env(PLACED_ODB)
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
puts "placement and supply checks passed"
