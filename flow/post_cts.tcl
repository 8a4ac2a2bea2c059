# Constraints and repair after the clock tree

# Read the constraints again with the tree in place
# Port budgets count from the mean clock arrival at the port registers,
# which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(ELGAFAR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against the real skew, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
