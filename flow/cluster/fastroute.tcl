# Cluster global route layers

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate the cell layers as the platform does, the upper layers less
# The cluster's cells have their pins on M1 and M2 alone, and M5 to M7 carry
# the long wires between the strips and the channels. At the platform's 25%
# on every layer, the stream wires crowd the column channels beside the
# partition pins, and the router's extra rounds send long nets round them:
# setup at global route read -1,187 ps in a probe on run c11's tree, against
# -120 ps with 10% on M5 to M7, where the overflow cleared in 11 rounds.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
