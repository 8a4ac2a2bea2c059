# Placed views for sign-off, equivalence and the reports

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
read_db 3_place.odb

# Write the placed DEF and netlist
write_def 3_place.def
write_verilog 3_place.v

# Report timing, area and utilization of the placed design
source $flow_dir/report_place.tcl

# Write a copy without the scan outputs for the equivalence check
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog 3_place_eq.v
