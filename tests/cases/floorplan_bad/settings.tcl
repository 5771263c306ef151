# a tile that may route on M7
set max_routing_layer M7
