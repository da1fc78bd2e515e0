# Global-route congestion of the compact slice: a picture of the routing
# heat map and the map's values as a table. Inputs: DESIGN_DB, PICTURE_PNG
# and CONGESTION_CSV.

read_db $::env(DESIGN_DB)

# The flow's global-route settings
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -clock M4-M6
set_routing_layers -signal M2-M6
global_route -allow_congestion

gui::set_heatmap Routing LayerDirection true
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
save_image -resolution 0.2 \
  -display_option {Layers/* false} -display_option {Tracks/* false} \
  -display_option {Nets/* false} -display_option {Instances/StdCells/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Heat Maps/Routing Congestion true} $::env(PICTURE_PNG)
