# Setup repair at placement
# Clocks are still ideal, so hold repair waits for the clock tree. The flow's list of cells
# not to be used holds only in the session that sets it.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
