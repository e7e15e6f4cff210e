# Signal routing layers, for the placer's routing estimate and later stages
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5

# Global placement
set place_density 0.55

# Detailed placement and repair
set max_displacement 200
