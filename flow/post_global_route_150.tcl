# After global routing, 150 MHz grade
#
# Each incremental global route after repair reroutes the nets around the
# gcells still over their adjusted capacity, even with no net changed: on
# final 150 with the narrower grid stacks and Metal3's 20% (run 025b) the
# overflow went from 53 tracks after the repair of the design rules to 25
# after setup and hold repair and 3 after power recovery, the last of
# which changed no net. Two more such passes run here, then antenna repair
# as in flow/antennas.tcl.
for {set pass 1} {$pass <= 2} {incr pass} {
    puts "global route: extra incremental pass $pass"
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_extra_$pass.rpt
}
source [file join [file dirname [info script]] antennas.tcl]
