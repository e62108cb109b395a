#!/bin/sh
# lint of the partition's RTL, receive side included, against port lists of the kit cells
set -e
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
cd "$repo"
verilator --lint-only -Wall --top-module llr_port \
  "$here/lint.vlt" \
  rtl/llr_pkg.sv rtl/llr_crc_pkg.sv "$here/kit_stubs.sv" \
  rtl/llr_sync.sv rtl/llr_reset_sync.sv rtl/llr_clock_mux.sv rtl/llr_clock_gate.sv \
  rtl/llr_clock_forward.sv rtl/llr_sram_1p.sv \
  rtl/llr_rx_capture.sv rtl/llr_rx_fifo.sv rtl/llr_rx_framer.sv rtl/llr_rx.sv rtl/llr_port_regs.sv \
  rtl/llr_slot_table.sv rtl/llr_tracker.sv rtl/llr_resend_queue.sv rtl/llr_resend_prefetch.sv \
  rtl/llr_cell_intake.sv rtl/llr_scheduler.sv rtl/llr_replay_buffer.sv rtl/llr_tx_formatter.sv \
  rtl/llr_port.sv
