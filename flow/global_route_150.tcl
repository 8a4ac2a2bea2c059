# Global routing layers and capacity, 150 MHz grade

# Take the settings of the 133 MHz revisions
source [file join [file dirname [info script]] global_route.tcl]

# Keep 20% of Metal3 in hand in place of 30%
# Along the SRAM pin edges, where Metal3 and Metal5 fan out to the pins, each
# gcell was about one track short, and this gives it about 1.5 more (run 025b).
set_global_routing_layer_adjustment Metal3 0.2
