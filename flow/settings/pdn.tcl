# Rails
set rail_layer Metal1
set rail_width 0.44

# Vertical straps, the block's supply pins. The pitch is under the 60 um of rows in
# the pin corridor, so that both nets cross them.
set top_layer TopMetal1
set top_width 2.2
set top_pitch 50.4
set top_offset 13.6

# Horizontal straps over the macros, across their upright Metal4 supply pins
set strap_layer Metal5
set strap_width 2.0
set strap_pitch 20.0
set strap_offset 5.0
set macro_halo 2.0
