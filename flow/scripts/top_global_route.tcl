# Global route layers for the top. Horizontal wiring exists only in the
# spine, the strips and the channels' ends, and the spine's M4 and M6
# carry the long buses between columns. Those two layers have no cell pins
# to reach, so they are derated less than the platform's 0.25; M2, which
# the cells' pins crowd, is derated more.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15
