# The slice's settings with the top routing layer one above the target, which the floorplan check must reject
s/^set max_routing_layer M6$/set max_routing_layer M7/
