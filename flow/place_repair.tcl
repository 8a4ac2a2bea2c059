# Timing repair after detailed placement

# Repair setup at the functional period, then legalize again
# Hold is left to the clock tree step, where the real skew is known; before
# the tree, hold buffers would only be placed against ideal clocks.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
