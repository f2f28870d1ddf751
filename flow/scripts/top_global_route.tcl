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

# Clock nets on default spacing. The tree builder gives every clock net a
# double-spacing rule, and with a tree under each of 188 clock gates those
# nets crowd the spine: global routing stayed near 9,000 overflows after 20
# rounds with the rule and reached 2,387 after 10 without it (top_route_1).
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 90 "non-default rule taken off $cleared clock nets"
