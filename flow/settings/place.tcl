# Signal routing layers, for the placer's routing estimate and later stages
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5

# Global placement
set place_density 0.55

# Units held to a region of the floorplan: name, box in um, instance patterns
set unit_regions {}

# Detailed placement and repair
set max_displacement 200

# Core reset tree, built in detailed placement: the longest wire between two of
# its cells in um, or none to leave it to the tree builder
set reset_buffer_distance {}
