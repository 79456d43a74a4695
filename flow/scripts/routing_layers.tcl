# ROUTING LAYERS
# Signals on M2 to M7, clocks on M4 to M7; M8 carries the supply pins.
# Capacity kept back for the detailed router: a quarter on M2 to M4, where the pins and rails are,
# 5% on M5 to M7, which run over the macros with no pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.05
