`timescale 1ns / 1ps

module marinduque_llr_tb;

  import llr_tb_pkg::*;

  // register map
  localparam int ID = 'h000;
  localparam int SCRATCH = 'h004;
  localparam int HUB_STATUS = 'h008;
  localparam int HUB_DROPS = 'h010;
  localparam int UP_DROPS = 'h020;
  localparam int COMMAND = 'h030;
  localparam int MAP_LO = 'h00;
  localparam int MAP_HI = 'h04;
  localparam int MAP_ACT_LO = 'h08;
  localparam int MAP_ACT_HI = 'h0C;
  localparam int VIDEO_CLASSES = 'h10;
  localparam int TIMEOUT = 'h14;
  localparam int STATUS = 'h18;
  localparam int BUDGET = 'h20;
  localparam int CELLS_SENT = 'h80;
  localparam int RESENDS = 'h84;
  localparam int EXPIRED = 'h88;
  localparam int CRC_ERRORS = 'h8C;
  localparam int NACKS = 'h90;
  localparam int ACKS = 'h94;
  localparam int SYNCS = 'h98;
  localparam int UP_CELLS = 'h9C;

  logic core_clk;
  logic axil_clk;
  logic scan_clk;
  logic core_rst_n;
  logic axil_rst_n;
  logic [3:0] rx_rst_n;
  logic [3:0] rx_clk;
  logic [9:0] rx_data [4];
  logic [3:0] tx_clk;
  logic [35:0] tx_data [4];
  logic [9:0] scan_out;

  logic hub_in_valid;
  logic hub_in_ready;
  logic [127:0] hub_in_data;
  logic [1:0] hub_in_port;
  logic [3:0] hub_in_class;
  logic hub_in_last;
  logic [3:0] hub_in_port_ready;
  logic up_out_valid;
  logic up_out_ready;
  logic [63:0] up_out_data;
  logic [1:0] up_out_port;
  logic up_out_last;

  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  realtime rx_period [4];
  realtime rx_phase [4];
  bit clocks_go = 0;
  longint watchdog_cycles;
  int seed;
  bit port_ready_fell [4];

  marinduque_llr dut (
    .core_clk          (core_clk),
    .axil_clk          (axil_clk),
    .scan_clk          (scan_clk),
    .core_rst_n        (core_rst_n),
    .axil_rst_n        (axil_rst_n),
    .rx_rst_n_0        (rx_rst_n[0]),
    .rx_rst_n_1        (rx_rst_n[1]),
    .rx_rst_n_2        (rx_rst_n[2]),
    .rx_rst_n_3        (rx_rst_n[3]),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (10'd0),
    .scan_out          (scan_out),
    .hub_in_valid      (hub_in_valid),
    .hub_in_ready      (hub_in_ready),
    .hub_in_data       (hub_in_data),
    .hub_in_port       (hub_in_port),
    .hub_in_class      (hub_in_class),
    .hub_in_last       (hub_in_last),
    .hub_in_port_ready (hub_in_port_ready),
    .up_out_valid      (up_out_valid),
    .up_out_ready      (up_out_ready),
    .up_out_data       (up_out_data),
    .up_out_port       (up_out_port),
    .up_out_last       (up_out_last),
    .rx_clk_0          (rx_clk[0]),
    .rx_clk_1          (rx_clk[1]),
    .rx_clk_2          (rx_clk[2]),
    .rx_clk_3          (rx_clk[3]),
    .rx_data_0         (rx_data[0]),
    .rx_data_1         (rx_data[1]),
    .rx_data_2         (rx_data[2]),
    .rx_data_3         (rx_data[3]),
    .tx_clk_0          (tx_clk[0]),
    .tx_clk_1          (tx_clk[1]),
    .tx_clk_2          (tx_clk[2]),
    .tx_clk_3          (tx_clk[3]),
    .tx_data_0         (tx_data[0]),
    .tx_data_1         (tx_data[1]),
    .tx_data_2         (tx_data[2]),
    .tx_data_3         (tx_data[3]),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp)
  );

  llr_hub_driver hub (
    .core_clk          (core_clk),
    .hub_in_ready      (hub_in_ready),
    .hub_in_port_ready (hub_in_port_ready),
    .hub_in_valid      (hub_in_valid),
    .hub_in_data       (hub_in_data),
    .hub_in_port       (hub_in_port),
    .hub_in_class      (hub_in_class),
    .hub_in_last       (hub_in_last)
  );

  llr_up_monitor upstream (
    .core_clk     (core_clk),
    .up_out_valid (up_out_valid),
    .up_out_data  (up_out_data),
    .up_out_port  (up_out_port),
    .up_out_last  (up_out_last),
    .up_out_ready (up_out_ready)
  );

  llr_axil_master axil (
    .axil_clk   (axil_clk),
    .axil_rst_n (axil_rst_n),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .awaddr     (s_axil_awaddr),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .bresp      (s_axil_bresp),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .araddr     (s_axil_araddr),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp)
  );

  for (genvar n = 0; n < 4; n++) begin : lane
    llr_far_end #(.LANE(n)) far (
      .core_clk (core_clk),
      .tx_clk   (tx_clk[n]),
      .tx_data  (tx_data[n]),
      .rx_clk   (rx_clk[n]),
      .rx_rst_n (rx_rst_n[n]),
      .rx_data  (rx_data[n])
    );

    // receive clock with its own period and a random phase
    initial begin
      rx_clk[n] = 0;
      wait (clocks_go);
      #(rx_phase[n]);
      forever begin
        rx_clk[n] = 1;
        #(rx_period[n] / 2.0);
        rx_clk[n] = 0;
        #(rx_period[n] / 2.0);
      end
    end
  end

  // core clock with axil_clk rising on every second core edge; the cycle
  // count and the mirrors move just before the edge so that every process
  // triggered by it sees the same cycle
  initial begin
    core_clk = 0;
    axil_clk = 0;
    scan_clk = 0;
    wait (clocks_go);
    forever begin
      #(core_period / 2.0);
      cycle++;
      last_core_edge = $realtime;
      apply_base_events();
      track_open();
      check_restart_start();
      for (int p = 0; p < PORTS; p++)
        if (!port_waiting(p)) waited_throughout[p] = 0;
      core_clk = 1;
      axil_clk = ~axil_clk;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  // shares isolate the ports: a port below its share keeps its ready bit
  always @(posedge core_clk) begin
    if (!core_in_reset && cycle > core_release_cycle + 16)
      for (int p = 0; p < PORTS; p++) begin
        if (!hub_in_port_ready[p]) port_ready_fell[p] = 1;
        if (!hub_in_port_ready[p] && backlog(p) <= 28)
          fail($sformatf("hub_in_port_ready[%0d] is 0 with only %0d cells of the port in the block", p, backlog(p)));
      end
  end

  initial begin
    wait (clocks_go);
    while (cycle < watchdog_cycles) @(posedge core_clk);
    fail($sformatf("watchdog: run not finished after %0d core cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // register access
  function automatic int port_reg(int port, int offset);
    return 'h100 * (port + 1) + offset;
  endfunction

  task automatic reg_write(int addr, logic [31:0] data, logic [3:0] strb = 4'hF, int mode = 0);
    axil.write(12'(addr), data, strb, mode);
  endtask

  task automatic reg_read(int addr, output logic [31:0] data);
    axil.read(12'(addr), data);
  endtask

  task automatic expect_reg(int addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // configuration and the bench's copy of it
  task automatic set_video_classes(int port, int mask);
    reg_write(port_reg(port, VIDEO_CLASSES), mask);
    video_classes[port] = mask;
  endtask

  task automatic set_budget(int port, int cls, int ticks);
    reg_write(port_reg(port, BUDGET + 4 * cls), ticks);
    budget[port][cls] = ticks;
  endtask

  task automatic set_timeout(int port, int cycles);
    reg_write(port_reg(port, TIMEOUT), cycles);
  endtask

  // a map written with no change pending on an idle lane
  task automatic set_map(int port, logic [63:0] map);
    logic [31:0] low;
    logic [31:0] high;
    int tries;
    reg_write(port_reg(port, MAP_LO), map[31:0]);
    reg_write(port_reg(port, MAP_HI), map[63:32]);
    tries = 0;
    do begin
      wait_cycles(50);
      reg_read(port_reg(port, MAP_ACT_LO), low);
      reg_read(port_reg(port, MAP_ACT_HI), high);
      tries++;
    end while ({high, low} !== map && tries < 40);
    if ({high, low} !== map) fail($sformatf("port %0d: video map %016h not in use after 2000 cycles", port, map));
    map_active[port] = map;
  endtask

  task automatic all_resets_low();
    core_rst_n = 0;
    axil_rst_n = 0;
    rx_rst_n = '0;
    core_reset_begin();
  endtask

  task automatic release_resets();
    wait_cycles(8);
    rx_rst_n = '1;
    @(negedge axil_clk);
    axil_rst_n = 1;
    wait_cycles(6);
    @(negedge core_clk);
    core_rst_n = 1;
    core_reset_end();
    wait_cycles(20);
  endtask

  function automatic void defaults();
    hub_on = 0;
    hub_gap_permille = 100;
    hub_bad_class_permille = 0;
    up_ready_permille = 1000;
    check_lane_rate = 0;
    for (int p = 0; p < PORTS; p++) begin
      fe_delay[p] = 20;
      fe_loss_permille[p] = 0;
      fe_crc_permille[p] = 0;
      fe_up_permille[p] = 300;
      fe_stop_acks[p] = 0;
      fe_stale_acks[p] = 0;
      fe_rx_on[p] = 1;
      fe_outage_from[p] = -1;
      fe_outage_to[p] = -1;
      fe_max_idle[p] = 3;
      hub_backlog[p] = 12;
      video_classes[p] = 1;
      map_active[p] = '0;
      map_next[p] = '0;
      slot_candidates[p] = '1;
      slot_check_on[p] = 0;
      last_start_cycle[p] = -1;
      for (int c = 0; c < CLASSES; c++) begin
        hub_weight[p][c] = 0;
        budget[p][c] = 0;
        nack_wait_seq[p][c] = -1;
      end
    end
  endfunction

  function automatic void all_classes_weight(int weight);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CLASSES; c++)
        hub_weight[p][c] = weight;
  endfunction

  // drain: every cell delivered or given up, every window acknowledged
  function automatic bit settled();
    for (int p = 0; p < PORTS; p++) begin
      if (fe_inbox_count[p] != 0) return 0;
      for (int c = 0; c < CLASSES; c++) begin
        if (hub_count(p*CLASSES+c) != 0) return 0;
        if (delivered_next[p][c] != first_count[p][c]) return 0;
        if (!restart_mirror[p][c] && base_mirror[p][c] != next_seq[p][c]) return 0;
      end
    end
    return 1;
  endfunction

  task automatic drain(int limit, int tail = 300);
    longint deadline;
    hub_on = 0;
    while (!hub.idle()) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      fe_loss_permille[p] = 0;
      fe_crc_permille[p] = 0;
      fe_stop_acks[p] = 0;
      fe_outage_from[p] = -1;
    end
    deadline = cycle + limit;
    while (!settled() && cycle < deadline) wait_cycles(20);
    if (!settled()) begin
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < CLASSES; c++)
          if (hub_count(p*CLASSES+c) != 0 || delivered_next[p][c] != first_count[p][c] ||
              (!restart_mirror[p][c] && base_mirror[p][c] != next_seq[p][c]))
            fail($sformatf("drain: port %0d class %0d: %0d cells not started, %0d of %0d cells settled at the far end, base %0d next %0d",
                           p, c, hub_count(p*CLASSES+c), delivered_next[p][c], first_count[p][c],
                           base_mirror[p][c], next_seq[p][c]));
    end
    for (int p = 0; p < PORTS; p++) fe_up_permille[p] = 0;
    wait_cycles(tail);
  endtask

  task automatic clear_counters();
    reg_write(COMMAND, 32'h1F);
    for (int p = 0; p < PORTS; p++) begin
      starts[p] = 0;
      resends[p] = 0;
      syncs[p] = 0;
      crc_errors[p] = 0;
      nacks_expected[p] = 0;
      acks_expected[p] = 0;
      up_cells[p] = 0;
      up_offered[p] = 0;
      up_uncertain[p] = 0;
      up_drops[p] = 0;
      hub_drops[p] = 0;
      given_up_total[p] = 0;
      rx_cuts[p] = 0;
    end
  endtask

  // counters against the bench's own counts, traffic stopped
  task automatic check_counters();
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      bit any_budget;
      any_budget = 0;
      for (int c = 0; c < CLASSES; c++) if (budget[p][c] != 0) any_budget = 1;
      expect_reg(port_reg(p, CELLS_SENT), starts[p], '1, $sformatf("CELLS_SENT[%0d]", p));
      expect_reg(port_reg(p, RESENDS), resends[p], '1, $sformatf("RESENDS[%0d]", p));
      expect_reg(port_reg(p, SYNCS), syncs[p], '1, $sformatf("SYNCS[%0d]", p));
      // every good payload cell counts, refused ones included
      reg_read(port_reg(p, UP_CELLS), value);
      if (value < up_offered[p] || value > up_offered[p] + up_uncertain[p])
        fail($sformatf("UP_CELLS[%0d] is %0d for %0d good payload cells (%0d more received around a reset)", p, value,
                       up_offered[p], up_uncertain[p]));
      if (value < up_cells[p]) fail($sformatf("UP_CELLS[%0d] is %0d with %0d cells seen upstream", p, value, up_cells[p]));
      // cells cut short count as CRC errors
      if (crc_exact)
        expect_reg(port_reg(p, CRC_ERRORS), crc_errors[p] + rx_cuts[p], '1,
                   $sformatf("CRC_ERRORS[%0d] (%0d bad, %0d cut)", p, crc_errors[p], rx_cuts[p]));
      if (acks_exact) expect_reg(port_reg(p, ACKS), acks_expected[p], '1, $sformatf("ACKS[%0d]", p));
      if (nacks_exact && !any_budget) expect_reg(port_reg(p, NACKS), nacks_expected[p], '1, $sformatf("NACKS[%0d]", p));
      reg_read(port_reg(p, EXPIRED), value);
      if (!any_budget && value != 0) fail($sformatf("EXPIRED[%0d] is %0d with no budget set", p, value));
      if (value < given_up_total[p])
        fail($sformatf("EXPIRED[%0d] is %0d but the far end gave up %0d cells", p, value, given_up_total[p]));
      expect_reg(HUB_DROPS + 4 * p, hub_drops[p], '1, $sformatf("HUB_DROPS[%0d]", p));
      reg_read(UP_DROPS + 4 * p, value);
      if (up_exact && value != 0) fail($sformatf("UP_DROPS[%0d] is %0d with the upstream never full", p, value));
      if (value < up_drops[p] + up_missing(p))
        fail($sformatf("UP_DROPS[%0d] is %0d, %0d cells never left upstream", p, value, up_drops[p] + up_missing(p)));
      // a refused cell counts at its first beat, even one that then fails its CRC
      if (value > up_drops[p] + up_missing(p) + crc_errors[p] + rx_cuts[p])
        fail($sformatf("UP_DROPS[%0d] is %0d, more than the %0d cells that can have been refused", p, value,
                       up_drops[p] + up_missing(p) + crc_errors[p] + rx_cuts[p]));
    end
  endtask

  // a NACK on each idle lane: the first of two cells is lost
  task automatic latency_probe(int cls);
    int samples_before;
    samples_before = latency_samples;
    for (int p = 0; p < PORTS; p++) begin
      fe_lose_new[p][cls] = 1;
      hub.send(p, cls);
      hub.send(p, cls);
    end
    drain(6000);
    if (latency_samples == samples_before) fail("latency probe gave no sample");
  endtask

  task automatic finish_run();
    $display("INFO test %s: %0d cells delivered, %0d resends, %0d lost by the lanes, far-end ack latency max %0d",
             test_name, delivered_total, resends_total, fe_cells_lost[0] + fe_cells_lost[1] + fe_cells_lost[2] + fe_cells_lost[3],
             far_ack_latency_max);
    $display("INFO lane intervals measured with a cell waiting %0d, largest %0d", lane_interval_count, lane_interval_max);
    $display("INFO latency samples %0d, discarded %0d, phase bins %0d %0d %0d %0d %0d %0d %0d %0d",
             latency_samples, latency_discarded, phase_bins[0], phase_bins[1], phase_bins[2], phase_bins[3],
             phase_bins[4], phase_bins[5], phase_bins[6], phase_bins[7]);
    if (check_lane_rate) begin
      if (lane_interval_count == 0) fail("no interval between cell starts was measured with a cell waiting");
      else $display("FIGURE lane_cycles_per_cell %0d", lane_interval_max);
    end
    if (resends_total > 0) begin
      if (latency_samples == 0) fail("cells were resent but no NACK found its lane free");
      else $display("FIGURE retransmit_cycles %0d", latency_max);
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  `include "llr_tb_tests.svh"

  initial begin
    realtime period;
    init_state();
    clocks_go = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("trace_lane=%d", trace_lane));
    void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    watchdog_cycles = 60000;
    for (int n = 0; n < 4; n++) begin
      rx_period[n] = 6.664;
      rx_phase[n] = 0.5 + ($urandom % 6000) / 1000.0;
    end
    defaults();
    all_resets_low();
    configure_clocks();
    clocks_go = 1;
    release_resets();
    run_test();
    finish_run();
  end

endmodule
