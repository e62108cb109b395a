#!/bin/sh
# lint of the receive lane and the port registers, every warning on
set -e
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
cd "$repo"
verilator --lint-only -Wall --top-module llr_rx \
  "$here/lint.vlt" "$here/kit_stubs.sv" \
  rtl/llr_crc_pkg.sv rtl/llr_sync.sv rtl/llr_reset_sync.sv rtl/llr_clock_mux.sv \
  rtl/llr_rx_capture.sv rtl/llr_rx_fifo.sv rtl/llr_rx_framer.sv rtl/llr_rx.sv
verilator --lint-only -Wall --top-module llr_port_regs \
  "$here/lint.vlt" rtl/llr_pkg.sv rtl/llr_port_regs.sv
echo "PASS lint of the receive lane and the port registers"
