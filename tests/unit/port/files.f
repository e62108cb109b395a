+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/llr_pkg.sv
rtl/llr_crc_pkg.sv
rtl/llr_cell_intake.sv
rtl/llr_clock_forward.sv
rtl/llr_clock_gate.sv
rtl/llr_clock_mux.sv
rtl/llr_port.sv
rtl/llr_port_regs.sv
rtl/llr_replay_buffer.sv
rtl/llr_resend_prefetch.sv
rtl/llr_resend_queue.sv
rtl/llr_reset_sync.sv
rtl/llr_rx.sv
rtl/llr_rx_capture.sv
rtl/llr_rx_fifo.sv
rtl/llr_rx_framer.sv
rtl/llr_scheduler.sv
rtl/llr_slot_table.sv
rtl/llr_sram_1p.sv
rtl/llr_sync.sv
rtl/llr_tracker.sv
rtl/llr_tx_formatter.sv
tests/unit/port/llr_port_pins_tb.sv
