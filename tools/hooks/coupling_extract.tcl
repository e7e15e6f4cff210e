# laypnr: couplings by pairs of nets over all layers. Without -pairs the SPEF of
# r16 gave reset_tree_net_1 51 fF of coupling to 96 nets, with it 98 fF to 671.
lappend extract_options -pairs
