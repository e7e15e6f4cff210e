# Clock cells. IHP's Liberty limits every output to a fanout of 8, clocks too.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_max_skew 0.15

# Slew that the tree aims at on register clock pins at the slow corner. The
# tree's own aim of about 0.09 ns took buf_8 and buf_16 down to the leaves. At
# 0.16 ns the clock pins stay well within sign-off's 150 ps at the typical
# corner, with smaller buffers and about a fifth less tree power.
set clock_max_slew 0.16

# Non-default rule (double spacing) on the tree's upper levels, when given: none,
# root_only, half or full. Unset, the tree builder's own choice stands.
set clock_ndr {}

# SRAM clocks lead the register sinks, which gives the read path its margin
set sram_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set sram_clock_pin A_CLK
set sram_data_pins A_DOUT*
set sram_clock_lead 0.4

# Least lead of an SRAM clock over its capture flops, by corner, in ns
set sram_lead_limits {slow 0.3 fast 0.15}

# Repair after the tree. Hold into the SRAMs needs the wider margin, because their
# Liberty hold reaches 0.8 ns at the slow corner.
set hold_margin 0.1
set setup_margin 0.1
