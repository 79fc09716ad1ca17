# Setup repair with placement parasitics and ideal clocks, then legal again

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
