# Scan flops, by the plain flop they replace
set scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set scan_flop sg13g2_sdfrbpq_1
set scan_enable_port scan_en

# Chains: 0 to 6 over clk_core, 7 over clk_reg, each ending on a port buffer
set core_clock clk_core
set core_chains 7
set reg_clock clk_reg
set chain_band 40.0
set scan_out_buffer sg13g2_buf_1

# Buffer at each chain's start, or none. Release 1.1's chain starts all took a
# repair buffer, and its layout stays as signed off.
set scan_in_buffer {}

# A chain must not end on the first stage of a synchronizer
set sync_first_stage {*stage1*}
