# Crossings between clk_core and clk_reg, and the asynchronous resets

# The request level crosses into clk_core through a two-flop synchronizer, and the
# address, data and write flag are held words that reg_file reads only once that
# level has passed both stages. One clk_core period bounds the level and the words
# together, so the words settle a period before they are used.
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The done level returns to clk_reg through a two-flop synchronizer, and the read
# data word is held in clk_core until the request ends. The same bound applies.
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold has no meaning between asynchronous clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Both resets assert asynchronously and are released through a reset synchronizer
# in each clock domain, so only the wire to those synchronizers is bounded.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# The release is synchronized, so the reset inputs need no removal or hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
