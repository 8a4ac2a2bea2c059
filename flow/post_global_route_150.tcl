# After global routing, 150 MHz grade

# Run two more incremental passes round the congestion
# Each pass reroutes the nets round the gcells still over their adjusted
# capacity, even when no net changed (run 025).
for {set pass 1} {$pass <= 2} {incr pass} {
    puts "global route: extra incremental pass $pass"
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_extra_$pass.rpt
}

# Repair antennas as at 133 MHz
source [file join [file dirname [info script]] antennas.tcl]
