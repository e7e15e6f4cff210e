# Coupling gate on a saved database (FLOW_IN). Saved databases hold no current
# global routes, so parasitics are estimated from the placement.

source flow/settings/place.tcl
set clock_tree_built 1
source flow/open_corners.tcl
set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/coupling_gate.tcl
coupling_gate placement
