{
  "top": "llr_port",
  "files": [
    "rtl/llr_pkg.sv",
    "rtl/llr_crc_pkg.sv",
    "rtl/llr_cell_intake.sv",
    "rtl/llr_clock_forward.sv",
    "rtl/llr_clock_gate.sv",
    "rtl/llr_clock_mux.sv",
    "rtl/llr_port.sv",
    "rtl/llr_port_regs.sv",
    "rtl/llr_replay_buffer.sv",
    "rtl/llr_resend_prefetch.sv",
    "rtl/llr_resend_queue.sv",
    "rtl/llr_reset_sync.sv",
    "rtl/llr_rx.sv",
    "rtl/llr_rx_capture.sv",
    "rtl/llr_rx_fifo.sv",
    "rtl/llr_rx_framer.sv",
    "rtl/llr_scheduler.sv",
    "rtl/llr_slot_table.sv",
    "rtl/llr_sram_1p.sv",
    "rtl/llr_sync.sv",
    "rtl/llr_tracker.sv",
    "rtl/llr_tx_formatter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "rx_clk",
      "period_ns": 6.664,
      "target_ns": 6.664
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marinduque_llr_tb",
    "files": [
      "rtl/llr_axil_slave.sv",
      "rtl/llr_cell_distributor.sv",
      "rtl/llr_cfg_bridge.sv",
      "rtl/llr_clock_reset.sv",
      "rtl/llr_counters.sv",
      "rtl/llr_hub_ingress.sv",
      "rtl/llr_ingress_buffer.sv",
      "rtl/llr_queue_manager.sv",
      "rtl/llr_regfile.sv",
      "rtl/llr_sram_2p.sv",
      "rtl/llr_test_control.sv",
      "rtl/llr_upstream_arbiter.sv",
      "rtl/llr_upstream_buffer.sv",
      "rtl/marinduque_llr.sv",
      "tb/llr_tb_pkg.sv",
      "tb/llr_far_end.sv",
      "tb/llr_hub_driver.sv",
      "tb/llr_up_monitor.sv",
      "tb/llr_axil_master.sv",
      "tb/marinduque_llr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nack_phases",
      "+test=dominant_class",
      "+test=crc_expiry",
      "+test=lost_last",
      "+test=stalled_port",
      "+test=resets",
      "+test=registers",
      "+test=outage",
      "+test=busy_class",
      "+test=stale_ack"
    ],
    "instance": "dut.u_port_0",
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/llr_port.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
