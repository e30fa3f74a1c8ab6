# The ECO's repair weighs area against slack. The top's own cells are a small part of the die, so a
# percent of the period is priced at 20 percent of their area, or repair stops a few ps short on the input
# slice.
set_opt_config -area_per_period 20
