# GLOBAL ROUTING LAYERS
# Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ADJUSTMENTS
# M2 to M5 hold the cells' pin access and the strips' own wiring, and keep the platform's
# quarter. Over the lanes M6 and M7 carry only the top's buses, and the global router
# already counts their supply straps as blockages, so they are derated by a tenth. The long
# buses then cross the lanes there instead of crowding the west strip's pin channel.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
