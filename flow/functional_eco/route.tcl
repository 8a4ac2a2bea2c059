# Functional ECO: routing of the touched nets

read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(ECO_FASTROUTE_TCL)

set file [open $::env(ECO_PLACED_TOUCHED)]
set names [split [string trim [read $file]] \n]
close $file

# Route again only the nets whose pins changed
global_connect
global_route -start_incremental
set count 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr count
}
global_route -end_incremental -verbose
puts "eco: $count nets routed again"

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 20 \
    -output_drc $::env(ECO_DRC_REPORT) -verbose 1
write_db $::env(ECO_OUT)
