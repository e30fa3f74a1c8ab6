# BIST SIMULATION
# The netlists carry no timing, so the run goes without specify blocks. The runner adds -f with its file list.
BIST_SIM = $(CHECK_SIM) -nospecify --top bist_top_tb
