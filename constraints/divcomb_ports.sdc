# Port drivers, loads and budgets of divcomb, by clock and interface

# Clocks and resets
lassign $reset_budget reset_delay reset_driver
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell $reset_driver -pin X [get_ports {rst_core_n rst_reg_n}]

# clk_core: satellite demodulators
lassign $sat_budget sat_delay sat_driver sat_load
set sat_inputs [get_ports {sat0_valid sat0_i[*] sat0_q[*] sat1_valid sat1_i[*] sat1_q[*]}]
set sat_outputs [get_ports {sat0_ready sat1_ready}]
set_driving_cell -lib_cell $sat_driver -pin X $sat_inputs
set_load $sat_load $sat_outputs

# clk_core: OFDM demapper
lassign $ofdm_budget ofdm_delay ofdm_driver ofdm_load
set ofdm_inputs [get_ports {ofdm_valid ofdm_i[*] ofdm_q[*]}]
set ofdm_outputs [get_ports ofdm_ready]
set_driving_cell -lib_cell $ofdm_driver -pin X $ofdm_inputs
set_load $ofdm_load $ofdm_outputs

# clk_core: decoder
lassign $dec_budget dec_delay dec_driver dec_load
set dec_inputs [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_data[*] dec_frame_start}]
set_driving_cell -lib_cell $dec_driver -pin X $dec_inputs
set_load $dec_load $dec_outputs

# clk_core: scan chains 0 to 6 and the scan controls
lassign $scan_budget scan_share scan_driver scan_load
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_driving_cell -lib_cell $scan_driver -pin X $scan_core_inputs
set_load $scan_load $scan_core_outputs

# clk_reg: register port
lassign $reg_budget reg_delay reg_driver reg_load
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_driving_cell -lib_cell $reg_driver -pin X $reg_inputs
set_load $reg_load $reg_outputs

# clk_reg: scan chain 7
set scan_reg_inputs [get_ports {scan_in[7]}]
set scan_reg_outputs [get_ports {scan_out[7]}]
set_driving_cell -lib_cell $scan_driver -pin X $scan_reg_inputs
set_load $scan_load $scan_reg_outputs

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set reg_arrival [at_mean_arrival clk_reg]
set scan_core_delay [expr {$scan_share * $core_period}]
set scan_reg_delay [expr {$scan_share * $reg_period}]

set_input_delay {*}$core_arrival -max $reset_delay [get_ports rst_core_n]
set_input_delay {*}$core_arrival -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_arrival -max $reset_delay [get_ports rst_reg_n]
set_input_delay {*}$reg_arrival -min 0.0 [get_ports rst_reg_n]

set_input_delay {*}$core_arrival -max $sat_delay $sat_inputs
set_input_delay {*}$core_arrival -min 0.0 $sat_inputs
set_output_delay {*}$core_arrival -max $sat_delay $sat_outputs
set_output_delay {*}$core_arrival -min 0.0 $sat_outputs

set_input_delay {*}$core_arrival -max $ofdm_delay $ofdm_inputs
set_input_delay {*}$core_arrival -min 0.0 $ofdm_inputs
set_output_delay {*}$core_arrival -max $ofdm_delay $ofdm_outputs
set_output_delay {*}$core_arrival -min 0.0 $ofdm_outputs

set_input_delay {*}$core_arrival -max $dec_delay $dec_inputs
set_input_delay {*}$core_arrival -min 0.0 $dec_inputs
set_output_delay {*}$core_arrival -max $dec_delay $dec_outputs
set_output_delay {*}$core_arrival -min 0.0 $dec_outputs

set_input_delay {*}$core_arrival -max $scan_core_delay $scan_core_inputs
set_input_delay {*}$core_arrival -min 0.0 $scan_core_inputs
set_output_delay {*}$core_arrival -max $scan_core_delay $scan_core_outputs
set_output_delay {*}$core_arrival -min 0.0 $scan_core_outputs

set_input_delay {*}$reg_arrival -max $reg_delay $reg_inputs
set_input_delay {*}$reg_arrival -min 0.0 $reg_inputs
set_output_delay {*}$reg_arrival -max $reg_delay $reg_outputs
set_output_delay {*}$reg_arrival -min 0.0 $reg_outputs

set_input_delay {*}$reg_arrival -max $scan_reg_delay $scan_reg_inputs
set_input_delay {*}$reg_arrival -min 0.0 $scan_reg_inputs
set_output_delay {*}$reg_arrival -max $scan_reg_delay $scan_reg_outputs
set_output_delay {*}$reg_arrival -min 0.0 $scan_reg_outputs
