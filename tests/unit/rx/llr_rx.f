-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/llr_crc_pkg.sv
rtl/llr_sync.sv
rtl/llr_reset_sync.sv
rtl/llr_clock_mux.sv
rtl/llr_rx_capture.sv
rtl/llr_rx_fifo.sv
rtl/llr_rx_framer.sv
rtl/llr_rx.sv
tests/unit/rx/llr_rx_tb.sv
