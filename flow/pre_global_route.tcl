# Global routing capacity
# The platform reserves a quarter of every layer for detailed routing. The cells' pins are
# reached on M2 and M3, which keep that reserve. M4 to M7 carry no cell pin access and few
# vias, and over the macro row M6 is the only east-west layer below the power mesh, so they
# keep 15%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
