rtl/llr_pkg.sv
rtl/llr_sram_2p.sv
rtl/llr_sync.sv
rtl/llr_reset_sync.sv
rtl/llr_clock_mux.sv
rtl/llr_clock_reset.sv
rtl/llr_test_control.sv
rtl/llr_hub_ingress.sv
rtl/llr_queue_manager.sv
rtl/llr_ingress_buffer.sv
rtl/llr_cell_distributor.sv
rtl/llr_upstream_buffer.sv
rtl/llr_upstream_arbiter.sv
rtl/llr_counters.sv
rtl/llr_axil_slave.sv
rtl/llr_cfg_bridge.sv
rtl/llr_regfile.sv
rtl/marinduque_llr.sv
tests/unit/top/llr_port_model.sv
+incdir+tests/unit/top
tests/unit/top/tb.sv
