# laypnr: repair setup, hold and limits on extracted wires, route again and extract
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
