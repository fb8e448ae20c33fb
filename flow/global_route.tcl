# LAYER ADJUSTMENTS
# With the platform's flat 0.25, global routing put 35% of M2 and 31% of M3 to use but only 7% of M5 and
# nearly nothing of M7, and detailed routing then spent its time on shorts and end-of-line spacing on M2 and
# M3 among the dense pin fields. Reserving more of M2 and M3 for pin access moves signal wires up.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-M7 0.20
