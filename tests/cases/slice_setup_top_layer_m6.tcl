source flow/rqa_slice/setup.tcl

# Signals above the slice's top layer, which the floorplan check must refuse.
set max_routing_layer M6
