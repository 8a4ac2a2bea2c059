# Functional ECO: antennas and fill

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set fill_cells $::env(ECO_FILL_CELLS)

# Diodes where the new wires break a ratio, with every other cell held
# in place
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
}
set round 0
while {[check_antennas] && $round < 2} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    repair_antennas sg13g2_antennanp -ratio_margin 20
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 20 \
        -output_drc $::env(ECO_DRC_REPORT) -verbose 1
    incr round
}
check_antennas -report_file $::env(ECO_ANTENNA_REPORT)

# Fill the gaps that the new cells left
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
