# Global routing capacity held back for the detailed router. Metal2 and Metal3 carry
# most pin access, and crowding them slows detailed routing most.
set layer_adjustments {Metal1 0.3 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Coupling gate after global routing (flow/coupling_gate.tcl). Release 1.1-A0's
# layout, which it fails at reset_tree_net_1, stays as signed off.
set coupling_gate 0

# Antennas: diode cell and the share of each ratio kept in hand, in percent
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Fill cells only: the decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed routing
set bottom_layer Metal1
set top_layer Metal5
