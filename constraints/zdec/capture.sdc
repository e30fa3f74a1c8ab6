set top_mode capture

# RESETS
# At-speed capture patterns hold every reset inactive, so the pins are held at 1 here. The reset paths are
# timed in func behind their synchronizers and in shift, where test_mode passes them to the registers, at
# the shift clock.
set_case_analysis 1 [get_ports {rst_n axil_rst_n trst_n}]

source [file join [file dirname [info script]] zdec.sdc]
