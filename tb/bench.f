+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.v
rtl/divcomb_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_1024x32.sv
rtl/in_port.sv
rtl/marker_corr.sv
rtl/marker_lock.sv
rtl/quality_est.sv
rtl/buf_ctrl.sv
rtl/delay_tracker.sv
rtl/comb_lane.sv
rtl/combiner.sv
rtl/out_fifo.sv
rtl/reg_port.sv
rtl/reg_file.sv
rtl/divcomb.sv
tb/divcomb_tb.sv
