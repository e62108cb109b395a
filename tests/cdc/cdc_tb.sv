`timescale 1ns/1ps

module cdc_tb;

  import cdc_score_pkg::*;

  localparam int CLASSES = llr_pkg::NUM_CLASSES;

  // clocks and resets
  logic core_clk;
  logic axil_clk;
  logic scan_clk;
  logic core_rst_n;
  logic axil_rst_n;
  logic [3:0] rx_clk;
  logic [3:0] rx_rst_n;

  // hub ingress
  logic         hub_in_valid;
  logic         hub_in_ready;
  logic [127:0] hub_in_data;
  logic [1:0]   hub_in_port;
  logic [3:0]   hub_in_class;
  logic         hub_in_last;
  logic [3:0]   hub_in_port_ready;

  // upstream
  logic        up_out_valid;
  logic        up_out_ready;
  logic [63:0] up_out_data;
  logic [1:0]  up_out_port;
  logic        up_out_last;

  // lanes
  logic [9:0]  rx_data[4];
  logic [3:0]  tx_clk;
  logic [35:0] tx_data[4];

  // axi4-lite
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  logic [9:0] scan_out;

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

  // state of the resets in mid-traffic; it is set in the main process and not
  // at the declarations, because a declaration's initializer changes the
  // random numbers that the other processes draw
  logic [31:0] id_value;
  int unsigned counted_hub_drops[4];
  int unsigned counted_up_cells[4];
  int unsigned counted_tx_cells[4];
  int unsigned counted_resends[4];
  int unsigned counted_nacks[4];
  int unsigned first_accesses;
  int unsigned axil_resets_done;
  int unsigned background_accesses;
  bit axil_hold;
  bit axil_in_reset;
  int unsigned axil_aborted;
  bit axil_background_done;
  bit scratch_known;
  logic [31:0] scratch_value;

  // run settings
  string run_name;
  int unsigned rx_period_ps;
  int unsigned rx_period_fs;
  real rx_period_ns;
  int unsigned traffic_cycles;
  int unsigned drain_cycles;
  int unsigned min_latency_samples;
  bit inject;
  bit lane_reset;
  bit core_reset;
  bit axil_reset;
  int unsigned core_reset_count;
  int unsigned axil_reset_count;

  initial begin
    run_name = "unnamed";
    rx_period_ps = 6664;
    traffic_cycles = 150000;
    drain_cycles = 30000;
    min_latency_samples = 20;
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("rx_period_ps=%d", rx_period_ps));
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    void'($value$plusargs("drain_cycles=%d", drain_cycles));
    void'($value$plusargs("min_latency_samples=%d", min_latency_samples));
    inject = cdc_inject_pkg::enabled();
    lane_reset = $test$plusargs("lane_reset");
    core_reset = $test$plusargs("core_reset");
    axil_reset = $test$plusargs("axil_reset");
    core_reset_count = 3;
    axil_reset_count = 6;
    void'($value$plusargs("core_resets=%d", core_reset_count));
    void'($value$plusargs("axil_resets=%d", axil_reset_count));

    // a period in fs overrides the one in ps, for the ppm steps of the faster grade
    rx_period_ns = rx_period_ps * 0.001;
    if ($value$plusargs("rx_period_fs=%d", rx_period_fs)) begin
      rx_period_ns = rx_period_fs * 0.000001;
      rx_period_ps = rx_period_fs / 1000;
    end
  end

  // core and axil clocks change in one process, so that their common edges
  // fall in one time step; edge times are noted before the edge so that every
  // process woken by it sees them
  initial begin
    core_clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(cdc_inject_pkg::core_period() / 2.0);
      core_rise = $realtime;
      cdc_inject_pkg::rise[0] = $realtime;
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      #(cdc_inject_pkg::core_period() / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever #20 scan_clk = ~scan_clk;
  end

  // receive clocks, each edge placed from its own start phase so that the
  // period does not drift with rounding
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      real period;
      real phase;
      int unsigned edge_index;
      rx_clk[lane] = 1'b0;
      #0.001;
      period = rx_period_ns;
      phase = 0.002 + $urandom_range(0, rx_period_ps - 1) * 0.001;
      edge_index = 0;
      #(phase - $realtime);
      forever begin
        cdc_inject_pkg::rise[lane + 1] = $realtime;
        rx_clk[lane] = 1'b1;
        #(period / 2.0);
        rx_clk[lane] = 1'b0;
        edge_index++;
        #(phase + edge_index * period - $realtime);
      end
    end
  end

  // far ends
  bit sending;
  bit payload_enable;
  bit finish;
  logic [3:0] far_settled;
  logic [9:0] far_rx_data[4];
  logic [3:0] far_rx_rst_n;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    cdc_far_end #(
      .LANE (lane)
    ) u_far_end (
      .rx_clk         (rx_clk[lane]),
      .tx_clk         (tx_clk[lane]),
      .tx_data        (tx_data[lane]),
      .sending        (sending),
      .payload_enable (payload_enable),
      .finish         (finish),
      .settled        (far_settled[lane]),
      .rx_data        (far_rx_data[lane]),
      .rx_rst_n       (far_rx_rst_n[lane])
    );

    assign rx_data[lane] = far_rx_data[lane];
    assign rx_rst_n[lane] = far_rx_rst_n[lane];
  end

  // hub ingress driver
  bit traffic_on;
  bit beat0_taken;
  bit beat1_taken;
  bit cell_accepted;
  int unsigned hub_serial;
  int port_interval[4];
  logic [255:0] hub_cell;
  int bubble;
  bit first_offer_due;
  int unsigned first_offers;

  initial begin
    hub_in_valid = 1'b0;
    hub_in_data = '0;
    hub_in_port = '0;
    hub_in_class = '0;
    hub_in_last = 1'b0;
    traffic_on = 0;
    hub_serial = 0;
    bubble = 0;
    first_offer_due = 0;
    first_offers = 0;
    for (int p = 0; p < 4; p++) begin
      port_interval[p] = 80;
    end
  end

  // the hub takes a beat on the edge after both are seen
  always @(posedge core_clk) begin
    beat0_taken = 0;
    beat1_taken = 0;
    if (hub_in_valid && hub_in_ready) begin
      if (!hub_in_last) begin
        beat0_taken = 1;
        cell_accepted = hub_in_port_ready[hub_in_port];
      end else begin
        beat1_taken = 1;
        if (cell_accepted) begin
          hub_log[hub_in_port][hub_in_class].push_back(hub_cell);
          hub_cells_taken++;
        end else begin
          hub_cells_dropped[hub_in_port]++;
        end
      end
    end
  end

  // each port changes its offered load now and then, so that some NACKs
  // meet a busy lane and others a free one
  // a core reset in mid-traffic drops the cell on offer, and a new one, to any
  // port, is offered in the first cycle after the release
  always @(negedge core_clk) if (core_reset && traffic_on && !core_rst_n) begin
    hub_in_valid = 1'b0;
    hub_in_last = 1'b0;
    bubble = 0;
    first_offer_due = 1;
  end else if (first_offer_due) begin
    first_offer_due = 0;
    first_offers++;
    offer_hub_cell($urandom_range(0, 3));
  end else begin
    if ($urandom_range(0, 299) == 0) begin
      automatic int p = $urandom_range(0, 3);
      automatic int draw;
      draw = $urandom_range(0, 3);
      port_interval[p] = draw == 0 ? 1 : draw == 1 ? 20 : 80;
    end

    if (beat0_taken) begin
      if ($urandom_range(0, 9) == 0) begin
        hub_in_valid = 1'b0;
        bubble = 1;
      end else begin
        hub_in_valid = 1'b1;
        hub_in_last = 1'b1;
        hub_in_data = hub_cell[255:128];
      end
    end else if (bubble != 0) begin
      bubble = 0;
      hub_in_valid = 1'b1;
      hub_in_last = 1'b1;
      hub_in_data = hub_cell[255:128];
    end else if (beat1_taken || !hub_in_valid) begin
      hub_in_valid = 1'b0;
      hub_in_last = 1'b0;
      if (traffic_on) begin
        automatic int candidates[$];
        for (int p = 0; p < 4; p++) begin
          if (hub_in_port_ready[p] && $urandom_range(1, port_interval[p]) == 1) begin
            candidates.push_back(p);
          end
        end
        if (candidates.size() != 0) begin
          automatic int p = candidates[$urandom_range(0, candidates.size() - 1)];
          automatic int c = $urandom_range(0, CLASSES - 1);
          for (int i = 0; i < 8; i++) begin
            hub_cell[32 * i +: 32] = $urandom();
          end
          hub_cell[7:0] = 8'(p);
          hub_cell[15:8] = 8'(c);
          hub_cell[47:16] = hub_serial;
          hub_serial++;
          hub_in_valid = 1'b1;
          hub_in_port = 2'(p);
          hub_in_class = 4'(c);
          hub_in_data = hub_cell[127:0];
        end
      end
    end
  end

  task automatic offer_hub_cell(input int p);
    int c;
    c = $urandom_range(0, CLASSES - 1);
    for (int i = 0; i < 8; i++) begin
      hub_cell[32 * i +: 32] = $urandom();
    end
    hub_cell[7:0] = 8'(p);
    hub_cell[15:8] = 8'(c);
    hub_cell[47:16] = hub_serial;
    hub_serial++;
    hub_in_valid = 1'b1;
    hub_in_last = 1'b0;
    hub_in_port = 2'(p);
    hub_in_class = 4'(c);
    hub_in_data = hub_cell[127:0];
  endtask

  // upstream monitor
  logic [255:0] up_cell;
  int up_beat;
  logic [1:0] up_port;

  initial begin
    up_out_ready = 1'b0;
    up_beat = 0;
  end

  always @(negedge core_clk) begin
    up_out_ready = core_rst_n && $urandom_range(0, 99) < 85;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      up_beat = 0;
    end
    if (core_rst_n && up_out_valid && up_out_ready) begin
      if (up_beat != 0 && up_out_port != up_port) begin
        report_error($sformatf("upstream port changed from %0d to %0d inside a cell", up_port, up_out_port));
      end
      up_port = up_out_port;
      up_cell[64 * up_beat +: 64] = up_out_data;
      if (up_out_last != (up_beat == 3)) begin
        report_error($sformatf("upstream last is %b on beat %0d", up_out_last, up_beat));
      end
      up_beat++;
      if (up_out_last || up_beat == 4) begin
        up_cell_done(up_port, up_cell);
        up_beat = 0;
      end
    end
  end

  // position in each lane's log of received cells
  int up_next[4];

  function automatic void up_cell_done(int lane, logic [255:0] payload);
    int next;
    int found;
    up_cells_seen[lane]++;
    next = up_next[lane];

    // cells cut by a lane reset or started with rx_rst_n asserted are lost,
    // and those started just after the release, or held in the block at a
    // core reset, may be
    while (next < up_log[lane].size() && may_be_lost(up_log[lane][next]) && up_log[lane][next].payload != payload) begin
      if (up_log[lane][next].in_reset) begin
        up_in_reset_lost[lane]++;
      end else if (up_log[lane][next].free) begin
        up_free_lost[lane]++;
      end else if (up_log[lane][next].core_reset && !up_log[lane][next].cut) begin
        up_core_lost[lane]++;
      end
      next++;
    end

    if (next >= up_log[lane].size()) begin
      report_error($sformatf("lane %0d: upstream cell (tag %h) not expected, out of order or duplicated", lane, payload[47:0]));
      return;
    end
    if (up_log[lane][next].payload != payload) begin
      found = -1;
      for (int i = next; i < up_log[lane].size() && found < 0; i++) begin
        if (up_log[lane][i].payload == payload) begin
          found = i;
        end
      end
      if (found < 0) begin
        report_error($sformatf("lane %0d: upstream cell (tag %h) not expected; next expected tag %h",
                               lane, payload[47:0], up_log[lane][next].payload[47:0]));
        return;
      end
      report_error($sformatf("lane %0d: %0d upstream cells lost before tag %h", lane, found - next, payload[47:0]));
      next = found;
    end
    if (up_log[lane][next].cut) begin
      report_error($sformatf("lane %0d: cell cut by a lane reset sent upstream (tag %h)", lane, payload[47:0]));
    end
    if (up_log[lane][next].in_reset) begin
      report_error($sformatf("lane %0d: cell whose first byte came with rx_rst_n asserted sent upstream (tag %h)",
                             lane, payload[47:0]));
    end
    if (up_log[lane][next].free) begin
      up_free_taken[lane]++;
    end
    up_next[lane] = next + 1;
  endfunction

  function automatic bit may_be_lost(up_entry_t entry);
    return entry.in_reset || entry.cut || entry.free || entry.core_reset;
  endfunction

  function automatic int up_missing(int lane);
    int missing;
    missing = 0;
    for (int i = up_next[lane]; i < up_log[lane].size(); i++) begin
      if (!may_be_lost(up_log[lane][i])) begin
        missing++;
      end
    end
    return missing;
  endfunction

  // axi4-lite master
  initial begin
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
  end

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    bit aborted;
    axil_read_from(address, 0, data, aborted);
  endtask

  task automatic axil_read_from(input logic [11:0] address, input bit now, output logic [31:0] data, output bit aborted);
    bit address_done;
    bit data_done;
    int wait_cycles;
    address_done = 0;
    data_done = 0;
    wait_cycles = 0;
    aborted = 0;
    data = 'x;
    if (!now) begin
      @(negedge axil_clk);
    end
    if (axil_in_reset) begin
      aborted = 1;
      return;
    end
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    while (!data_done) begin
      @(posedge axil_clk or posedge axil_in_reset);
      if (axil_in_reset) begin
        aborted = 1;
        axil_aborted++;
        break;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        data_done = 1;
      end
      wait_cycles++;
      if (wait_cycles > 200) begin
        report_error($sformatf("AXI read of %h got no response", address));
        data_done = 1;
      end
      @(negedge axil_clk);
      if (address_done) begin
        s_axil_arvalid = 1'b0;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_write_from(input logic [11:0] address, input logic [31:0] data, input bit now, output bit aborted);
    bit address_done;
    bit data_done;
    bit response_done;
    int wait_cycles;
    address_done = 0;
    data_done = 0;
    response_done = 0;
    wait_cycles = 0;
    aborted = 0;
    if (!now) begin
      @(negedge axil_clk);
    end
    if (axil_in_reset) begin
      aborted = 1;
      return;
    end
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    while (!response_done) begin
      @(posedge axil_clk or posedge axil_in_reset);
      if (axil_in_reset) begin
        aborted = 1;
        axil_aborted++;
        break;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        response_done = 1;
        if (s_axil_bresp !== 2'b00) begin
          report_error($sformatf("AXI write of %h got response %b", address, s_axil_bresp));
        end
      end
      wait_cycles++;
      if (wait_cycles > 200) begin
        report_error($sformatf("AXI write of %h got no response", address));
        response_done = 1;
      end
      @(negedge axil_clk);
      if (address_done) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  // shared register reads
  logic [31:0] read_value;

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    axil_read(address, read_value);
    if (read_value !== value) begin
      report_error($sformatf("%s reads %0d, expected %0d", name, read_value, value));
    end
  endtask

  // run
  int unsigned cycle;
  always @(posedge core_clk) begin
    cycle++;
  end

  function automatic bit traffic_settled();
    if (far_settled != 4'b1111) begin
      return 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (up_missing(lane) != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int unsigned drain_start;
    int unsigned free_samples;
    int unsigned busy_samples;
    real free_max;
    real busy_max;
    int unsigned total_delivered;
    int unsigned total_up;
    int unsigned total_nacks;
    int unsigned total_resends;
    int unsigned total_drops;
    logic [31:0] counters[4][8];
    logic [7:0] check_bytes[];
    bit passed;
    string inject_text;

    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    finish = 0;
    first_accesses = 0;
    axil_resets_done = 0;
    background_accesses = 0;
    axil_hold = 0;
    axil_in_reset = 0;
    axil_aborted = 0;
    axil_background_done = 0;
    scratch_known = 0;
    for (int lane = 0; lane < 4; lane++) begin
      counted_hub_drops[lane] = 0;
      counted_up_cells[lane] = 0;
      counted_tx_cells[lane] = 0;
      counted_resends[lane] = 0;
      counted_nacks[lane] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      up_next[lane] = 0;
    end
    sending = 0;
    payload_enable = 0;
    cycle = 0;
    core_rise = 0.0;

    check_bytes = new[9];
    foreach (check_bytes[i]) begin
      check_bytes[i] = 8'h31 + 8'(i);
    end
    if (crc32(check_bytes, 9) != 32'hCBF4_3926) begin
      report_error("testbench CRC-32 does not give the check value of 123456789");
    end

    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    axil_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    axil_read(12'h000, read_value);
    if (read_value !== {24'h4C5201, 8'(CLASSES)}) begin
      report_error($sformatf("ID reads %h, expected 4C5201%02h", read_value, CLASSES));
    end
    id_value = read_value;

    // traffic
    sending = 1;
    payload_enable = 1;
    traffic_on = 1;
    if (core_reset) begin
      fork
        core_resets_in_traffic();
      join_none
    end
    if (axil_reset) begin
      fork
        axil_background();
        axil_resets_in_traffic();
      join_none
    end
    repeat (traffic_cycles) @(posedge core_clk);

    // drain: the far ends keep acknowledging, with no new upstream payloads
    traffic_on = 0;
    payload_enable = 0;
    drain_start = cycle;
    while (!traffic_settled() && cycle - drain_start < drain_cycles) begin
      @(posedge core_clk);
    end
    repeat (400) @(posedge core_clk);

    // undelivered hub cells are reported by the far ends
    wait (!axil_reset || axil_background_done);
    finish = 1;
    repeat (4) @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      if (up_missing(lane) != 0) begin
        report_error($sformatf("lane %0d: %0d received cells never sent upstream", lane, up_missing(lane)));
      end
      for (int i = up_next[lane]; i < up_log[lane].size(); i++) begin
        if (up_log[lane][i].in_reset && !up_log[lane][i].cut) begin
          up_in_reset_lost[lane]++;
        end else if (up_log[lane][i].free) begin
          up_free_lost[lane]++;
        end
      end
    end

    // counters
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(12'h010 + 12'(4 * lane), hub_cells_dropped[lane] - counted_hub_drops[lane], $sformatf("HUB_DROPS[%0d]", lane));
      expect_register(12'h020 + 12'(4 * lane), 0, $sformatf("UP_DROPS[%0d]", lane));
      for (int k = 0; k < 8; k++) begin
        axil_read(12'h100 * 12'(lane + 1) + 12'h080 + 12'(4 * k), counters[lane][k]);
      end
      if (counters[lane][7] !== up_cells_seen[lane] - counted_up_cells[lane]) begin
        report_error($sformatf("lane %0d: UP_CELLS reads %0d, %0d cells seen upstream", lane, counters[lane][7],
                               up_cells_seen[lane] - counted_up_cells[lane]));
      end
      if (!lane_reset && counters[lane][3] !== 0) begin
        report_error($sformatf("lane %0d: CRC_ERRORS reads %0d with no corrupted cell sent", lane, counters[lane][3]));
      end
      if (counters[lane][0] !== tx_cells_seen[lane] - counted_tx_cells[lane]) begin
        report_error($sformatf("lane %0d: CELLS_SENT reads %0d, %0d cells seen on the lane", lane, counters[lane][0],
                               tx_cells_seen[lane] - counted_tx_cells[lane]));
      end
      if (counters[lane][1] !== resends_seen[lane] - counted_resends[lane]) begin
        report_error($sformatf("lane %0d: RESENDS reads %0d, %0d resends seen on the lane", lane, counters[lane][1],
                               resends_seen[lane] - counted_resends[lane]));
      end
      if (counters[lane][4] > nacks_sent[lane] - counted_nacks[lane]) begin
        report_error($sformatf("lane %0d: NACKS reads %0d, only %0d sent", lane, counters[lane][4], nacks_sent[lane] - counted_nacks[lane]));
      end
    end

    // figures
    total_delivered = 0;
    total_up = 0;
    total_nacks = 0;
    total_resends = 0;
    total_drops = 0;
    free_samples = 0;
    busy_samples = 0;
    free_max = 0.0;
    busy_max = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      total_delivered += hub_cells_delivered[lane];
      total_up += up_cells_seen[lane];
      total_nacks += nacks_sent[lane];
      total_resends += resends_seen[lane];
      total_drops += far_drops[lane];
      free_samples += latency_free_samples[lane];
      busy_samples += latency_busy_samples[lane];
      if (latency_free_max[lane] > free_max) begin
        free_max = latency_free_max[lane];
      end
      if (latency_busy_max[lane] > busy_max) begin
        busy_max = latency_busy_max[lane];
      end
      $display("CDC LANE %0d: hub cells delivered %0d, upstream cells %0d of %0d sent (%0d lane resets, %0d cells lost as started with rx_rst_n asserted, %0d started within 8 rx cycles of the release lost and %0d taken, %0d started in the first cycle after), NACKs %0d, resends %0d, far-end drops %0d, CRC_ERRORS %0d, NACKS %0d, synchronizer inputs rx to core %0d, core to rx %0d",
               lane, hub_cells_delivered[lane], up_cells_seen[lane], up_cells_sent[lane], lane_resets_done[lane], up_in_reset_lost[lane], up_free_lost[lane], up_free_taken[lane], first_cycle_cells[lane],
               nacks_sent[lane], resends_seen[lane], far_drops[lane], counters[lane][3], counters[lane][4],
               cdc_inject_pkg::crossings[lane + 1][0], cdc_inject_pkg::crossings[0][lane + 1]);
    end

    if (total_resends == 0 || free_samples < min_latency_samples) begin
      report_error($sformatf("too few resends to measure latency (%0d resends, %0d lane-free samples, %0d needed)",
                             total_resends, free_samples, min_latency_samples));
    end
    if (lane_reset && in_reset_cells[0] + in_reset_cells[1] + in_reset_cells[2] + in_reset_cells[3] == 0) begin
      report_error("no cell started with rx_rst_n asserted");
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_reset && (lane_resets_done[lane] == 0 || first_cycle_cells[lane] == 0)) begin
        report_error($sformatf("lane %0d: %0d lane resets, %0d cells started in the first cycle after one",
                               lane, lane_resets_done[lane], first_cycle_cells[lane]));
      end
    end
    if (core_reset) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (core_first_cells[lane] == 0) begin
          report_error($sformatf("lane %0d: no cell started in the first cycle after a core reset", lane));
        end
      end
      if (core_resets != core_reset_count || first_offers != core_reset_count || first_accesses != core_reset_count) begin
        report_error($sformatf("%0d of %0d core resets done, %0d hub cells and %0d AXI4-Lite accesses offered in the first cycle after one",
                               core_resets, core_reset_count, first_offers, first_accesses));
      end
    end
    if (axil_reset) begin
      if (axil_resets_done != axil_reset_count || first_accesses != axil_reset_count || axil_aborted == 0) begin
        report_error($sformatf("%0d of %0d AXI4-Lite resets done, %0d accesses in the first cycle after one, %0d accesses ended by one",
                               axil_resets_done, axil_reset_count, first_accesses, axil_aborted));
      end
    end
    if (core_reset || axil_reset) begin
      $display("CDC NOTE resets: %0d core resets (%0d hub cells and %0d upstream cells lost with them, %0d cells started in the first rx cycle after), %0d AXI4-Lite resets (%0d accesses ended by one), %0d accesses in the first cycle after a reset, %0d background accesses",
               core_resets, hub_reset_lost[0] + hub_reset_lost[1] + hub_reset_lost[2] + hub_reset_lost[3],
               up_core_lost[0] + up_core_lost[1] + up_core_lost[2] + up_core_lost[3],
               core_first_cells[0] + core_first_cells[1] + core_first_cells[2] + core_first_cells[3],
               axil_resets_done, axil_aborted, first_accesses, background_accesses);
    end
    if (total_up == 0 || total_delivered == 0) begin
      report_error("no traffic went through");
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (cdc_inject_pkg::crossings[lane + 1][0] == 0) begin
        report_error($sformatf("lane %0d: no synchronizer input launched by rx_clk_%0d and sampled by core_clk", lane, lane));
      end
      if (cdc_inject_pkg::crossings[0][lane + 1] == 0) begin
        report_error($sformatf("lane %0d: no synchronizer input launched by core_clk and sampled by rx_clk_%0d", lane, lane));
      end
    end
    if (inject && cdc_inject_pkg::late_samples == 0) begin
      report_error("injection on, but no synchronizer ever sampled a delayed value");
    end
    if (!inject && cdc_inject_pkg::delayed_transitions != 0) begin
      report_error("injection off, but transitions were delayed");
    end

    passed = errors == 0;
    inject_text = inject ? "on" : "off";
    $display("CDC %s run=%s rx_period=%0.3fns inject=%s hub_cells=%0d/%0d upstream_cells=%0d nacks=%0d resends=%0d retransmit_latency_max=%0.2f cycles (limit %0d, %0d lane-free samples; busy lane max %0.2f over %0d) delayed_transitions=%0d late_samples=%0d errors=%0d",
             passed ? "PASS" : "FAIL", run_name, rx_period_ps / 1000.0, inject_text,
             total_delivered, hub_cells_taken, total_up, total_nacks, total_resends,
             free_max, LATENCY_LIMIT, free_samples, busy_max, busy_samples,
             cdc_inject_pkg::delayed_transitions, cdc_inject_pkg::late_samples, errors);
    $finish;
  end


  // an access in the first cycle after a reset: SCRATCH written and read
  // back, then the ID, each access's valid set at the release itself
  task automatic first_cycle_access(input string after);
    logic [31:0] value;
    logic [31:0] data;
    bit aborted;
    value = $urandom();
    first_accesses++;
    axil_write_from(12'h004, value, 1, aborted);
    axil_read_from(12'h004, 0, data, aborted);
    if (data !== value) begin
      report_error($sformatf("SCRATCH written in the first cycle after %s reads %h, expected %h", after, data, value));
    end
    axil_read_from(12'h000, 0, data, aborted);
    if (data !== id_value) begin
      report_error($sformatf("ID reads %h after %s, expected %h", data, after, id_value));
    end
    scratch_value = value;
    scratch_known = 1;
  endtask

  // core resets: each asserted between edges for 3 to 20 cycles and released
  // while core_clk is high, so that the hub cell of the first cycle is set up
  // on the falling edge before it; the lanes stop their streams for the first
  // reset and every second one after it, and run on through the others
  // the reset runs' processes are forked from the main one, so that the other
  // runs draw the same random numbers as before they existed
  task automatic core_resets_in_traffic();
    for (int k = 0; k < core_reset_count; k++) begin
      real period;
      period = cdc_inject_pkg::core_period();
      repeat (traffic_cycles / (core_reset_count + 1)) @(posedge core_clk);
      #(period * $urandom_range(5, 95) / 100.0);

      core_reset_stops = k % 2 == 0;
      core_resets++;
      core_in_reset = 1;
      for (int lane = 0; lane < 4; lane++) begin
        counted_hub_drops[lane] = hub_cells_dropped[lane];
        counted_up_cells[lane] = up_cells_seen[lane];
        counted_tx_cells[lane] = tx_cells_seen[lane];
        counted_resends[lane] = resends_seen[lane];
        counted_nacks[lane] = nacks_sent[lane];
        for (int c = 0; c < CLASS_SLOTS; c++) begin
          hub_lossy_end[lane][c] = hub_log[lane][c].size();
        end
        for (int i = up_next[lane]; i < up_log[lane].size(); i++) begin
          up_log[lane][i].core_reset = 1;
        end
      end
      core_rst_n = 1'b0;
      $display("CDC NOTE at %0.3f ns: core reset %0d asserted, lane streams %0s", $realtime, k,
               core_reset_stops ? "stopped" : "running on");

      repeat ($urandom_range(3, 20)) @(posedge core_clk);
      #(period * $urandom_range(10, 40) / 100.0);
      core_reset_end = $realtime + 3.0 * period;
      quiet_end = $realtime + (3 + 512 + 60) * period;
      core_in_reset = 0;
      core_rst_n = 1'b1;
      first_cycle_access("a core reset");
    end
  endtask

  // axi4-lite resets: a background master writes and reads SCRATCH during
  // traffic, and each reset is asserted while one of its accesses is under way
  // where it can be, for 2 to 10 axil cycles
  task automatic axil_background();
    logic [31:0] value;
    logic [31:0] data;
    bit aborted;
    while (traffic_on) begin
      wait (!axil_hold);
      repeat ($urandom_range(0, 3)) @(posedge axil_clk);
      if (!axil_hold) begin
        background_accesses++;
        if ($urandom_range(0, 1) == 0) begin
          value = $urandom();
          axil_write_from(12'h004, value, 0, aborted);
          // a write ended by the reset may or may not have landed
          scratch_value = value;
          scratch_known = !aborted;
        end else begin
          axil_read_from(12'h004, 0, data, aborted);
          if (!aborted && scratch_known && data !== scratch_value) begin
            report_error($sformatf("SCRATCH reads %h, expected %h", data, scratch_value));
          end
        end
      end
    end
    axil_background_done = 1;
  endtask

  task automatic axil_resets_in_traffic();
    for (int k = 0; k < axil_reset_count; k++) begin
      real period;
      period = 2.0 * cdc_inject_pkg::core_period();
      repeat (traffic_cycles / (axil_reset_count + 1)) @(posedge core_clk);
      wait (s_axil_arvalid || s_axil_awvalid || s_axil_rready || s_axil_bready);
      #(period * $urandom_range(0, 150) / 100.0);

      axil_hold = 1;
      axil_in_reset = 1;
      axil_rst_n = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_rready = 1'b0;
      s_axil_bready = 1'b0;
      axil_resets_done++;

      repeat ($urandom_range(2, 10)) @(posedge axil_clk);
      #(period * $urandom_range(5, 95) / 100.0);
      axil_in_reset = 0;
      axil_rst_n = 1'b1;
      first_cycle_access("an AXI4-Lite reset");
      axil_hold = 0;
    end
  endtask

endmodule
