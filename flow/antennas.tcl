# Antenna repair after global routing

# Repair with a margin below the allowed ratios
# Detailed routing moves wires off their guides, so a net that just meets
# its ratio on the guides can break it in the final layout.
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
