# Port drivers, loads and budgets of divcomb, by clock and interface

# Clocks and resets
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $reset_inputs

# clk_core: satellite demodulators
set sat_inputs [get_ports {sat0_valid sat0_i[*] sat0_q[*] sat1_valid sat1_i[*] sat1_q[*]}]
set sat_outputs [get_ports {sat0_ready sat1_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $sat_inputs
set_load 0.010 $sat_outputs

# clk_core: OFDM demapper
set ofdm_inputs [get_ports {ofdm_valid ofdm_i[*] ofdm_q[*]}]
set ofdm_outputs [get_ports ofdm_ready]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $ofdm_inputs
set_load 0.050 $ofdm_outputs

# clk_core: decoder
set dec_inputs [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_data[*] dec_frame_start}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $dec_inputs
set_load 0.010 $dec_outputs

# clk_core: scan chains 0 to 6 and the scan controls
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_controls [get_ports {scan_en scan_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $scan_core_inputs $scan_controls]
set_load 0.020 $scan_core_outputs

# clk_reg: register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $reg_inputs
set_load 0.030 $reg_outputs

# clk_reg: scan chain 7
set scan_reg_inputs [get_ports {scan_in[7]}]
set scan_reg_outputs [get_ports {scan_out[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_reg_inputs
set_load 0.020 $scan_reg_outputs

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set reg_arrival [at_mean_arrival clk_reg]
set scan_core_delay [expr {0.4 * $core_period}]
set scan_reg_delay [expr {0.4 * $reg_period}]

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

set_input_delay {*}$core_arrival -max $scan_core_delay [concat $scan_core_inputs $scan_controls]
set_input_delay {*}$core_arrival -min 0.0 [concat $scan_core_inputs $scan_controls]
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
