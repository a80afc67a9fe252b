# ----------------------------------------------------------------------------
# global_route_layers.tcl : routing layers and their capacity
# ----------------------------------------------------------------------------

# The global router keeps part of each layer for the detailed router. Metal2
# and Metal3 carry the pin access over the rows, so they keep the most. With
# 0.65 on Metal2 and 0.15 on Metal5, single edges in the slices stayed one
# track over the kept capacity, though free tracks were left. Metal5 is the
# least used layer and crosses the SRAMs, so it keeps the least.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.50
# A level's settings may keep less of Metal4 (conger_mpe3 of version 3)
set metal4_adjustment 0.15
if {[info exists ::env(GLOBAL_ROUTE_METAL4_ADJUSTMENT)]} {
  set metal4_adjustment $::env(GLOBAL_ROUTE_METAL4_ADJUSTMENT)
}
set_global_routing_layer_adjustment Metal4 $metal4_adjustment
set_global_routing_layer_adjustment Metal5 0.10
