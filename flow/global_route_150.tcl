# Global routing layers and capacity, 150 MHz grade
#
# The settings of flow/global_route.tcl, then Metal3 keeps 20% in hand in
# place of 30%. With the grid's narrower stacks (flow/pdn_150.tcl) the
# grade's overflow before detailed routing fell from 78 and 80 tracks to 36
# (base) and 10 (final), and what was left lay mostly along the pin edges
# of the SRAMs, where the horizontal tracks of Metal3 and Metal5 fan out
# along the edge to the pins: about one track short in each gcell there.
# 20% of Metal3 gives each gcell about 1.5 tracks more (2 and 3 tracks
# left, run 025b).
source [file join [file dirname [info script]] global_route.tcl]
set_global_routing_layer_adjustment Metal3 0.2
