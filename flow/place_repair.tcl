# Timing repair after detailed placement

# Repair setup at the functional period, then legalize again
# Hold is left to the clock tree step, where the real skew is known; before
# the tree, hold buffers would only be placed against ideal clocks.
estimate_parasitics -placement
if {[info exists ::env(CRITICAL_SLACK_NS)]} {
    source [file join $::env(FLOW_DIR_ELGAFAR) critical_drivers.tcl]
    limit_critical_drivers "after placement"
}
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
