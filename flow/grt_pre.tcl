# Before global routing: more of M2 and M3 held back from the global router, where detailed routing
# of run full-f1 met most of its markers (route.mk says why)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
