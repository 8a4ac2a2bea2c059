# Global routing layers and capacity

# Route signals and clocks on Metal2 to Metal5
# Metal1 carries the rails and the cells' pins, and detailed routing reaches
# those pins from Metal2. TopMetal1 holds the grid and TopMetal2 is the chip's.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Keep capacity in hand on the crowded lower layers
# Detailed routing spends most of its time on a full Metal2, which also
# carries every pin access, so global routing leaves a large share of it
# and of Metal3 free. The placement keeps its own, flatter setting.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
