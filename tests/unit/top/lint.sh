#!/bin/sh
# lint of the top's own RTL against the stand-in partition and port lists of the kit cells
set -e
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
cd "$repo"
verilator --lint-only -Wall --top-module marinduque_llr \
  "$here/lint.vlt" \
  rtl/llr_pkg.sv "$here/kit_stubs.sv" \
  rtl/llr_sram_2p.sv rtl/llr_sync.sv rtl/llr_reset_sync.sv rtl/llr_clock_mux.sv \
  rtl/llr_clock_reset.sv rtl/llr_test_control.sv rtl/llr_hub_ingress.sv \
  rtl/llr_queue_manager.sv rtl/llr_ingress_buffer.sv rtl/llr_cell_distributor.sv \
  rtl/llr_upstream_buffer.sv rtl/llr_upstream_arbiter.sv rtl/llr_counters.sv \
  rtl/llr_axil_slave.sv rtl/llr_cfg_bridge.sv rtl/llr_regfile.sv rtl/marinduque_llr.sv \
  "$here/llr_port_model.sv"
