# Tile detailed placement

# route globally once to see the congestion, and keep no routes
set_routing_layers -signal M2-M7 -clock M2-M6
global_route -allow_congestion -verbose
