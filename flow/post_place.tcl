# Setup repair at placement
# Clocks are still ideal, so hold repair waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
