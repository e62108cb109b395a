`timescale 1ns/1ps

module tb;

  localparam int SETTLE_CYCLES = 4;
  localparam int RESET_CYCLES = 16;
  localparam int HELD_FROM = 5;
  localparam int RUN_CYCLES = 1000;

  // axil_clk rises with every second core_clk rising edge, the lanes run
  // asynchronous near 150 MHz and scan_clk is stopped
  logic core_clock = 1'b0;
  logic axil_clock = 1'b0;
  logic [3:0] rx_clock = '0;

  initial begin
    #3.333;
    forever begin
      core_clock = 1'b1;
      #3.333 core_clock = 1'b0;
      #3.333;
    end
  end

  initial begin
    #3.333;
    forever begin
      axil_clock = 1'b1;
      #6.666 axil_clock = 1'b0;
      #6.666;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    localparam realtime HALF = 3.332 + 0.001 * lane;
    initial begin
      #(0.9 + 1.3 * lane);
      forever #(HALF) rx_clock[lane] = ~rx_clock[lane];
    end
  end

  logic core_reset_n = 1'b1;
  logic axil_reset_n = 1'b1;
  logic [3:0] rx_reset_n = '1;

`ifdef GATE_PARTITION
  wire        tx_clock;
  wire [35:0] tx_data;
  wire [8:0]  cell_want;
  wire        up_valid, up_last, up_commit, up_discard;
  wire [63:0] up_data;
  wire [31:0] cfg_rdata;
  wire [7:0]  events;
  wire [1:0]  scan_out;

  llr_port dut (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .rx_clk      (rx_clock[0]),
    .rx_rst_n    (rx_reset_n[0]),
    .rx_data     (10'd0),
    .tx_clk      (tx_clock),
    .tx_data     (tx_data),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'd0),
    .scan_out    (scan_out),
    .cell_want   (cell_want),
    .cell_valid  (1'b0),
    .cell_last   (1'b0),
    .cell_class  (4'd0),
    .cell_data   (128'd0),
    .up_valid    (up_valid),
    .up_data     (up_data),
    .up_last     (up_last),
    .up_commit   (up_commit),
    .up_discard  (up_discard),
    .cfg_write   (1'b0),
    .cfg_read    (1'b0),
    .cfg_addr    (6'd0),
    .cfg_wdata   (32'd0),
    .cfg_rdata   (cfg_rdata),
    .event_sent      (events[0]),
    .event_resent    (events[1]),
    .event_expired   (events[2]),
    .event_crc_error (events[3]),
    .event_nack      (events[4]),
    .event_ack       (events[5]),
    .event_sync      (events[6]),
    .event_up_cell   (events[7])
  );

  localparam int CONTROL_COUNT = 7;
  localparam string CONTROL_NAME [CONTROL_COUNT] = '{
    "tx_clk", "tx_data", "cell_want", "up_valid", "up_last", "up_commit", "up_discard"};
  localparam int EVENT_INDEX = CONTROL_COUNT;

  function automatic logic [63:0] control(int index);
    case (index)
      0: return 64'(tx_clock);
      1: return 64'(tx_data);
      2: return 64'(cell_want);
      3: return 64'(up_valid);
      4: return 64'(up_last);
      5: return 64'(up_commit);
      6: return 64'(up_discard);
      default: return 64'(events);
    endcase
  endfunction

  function automatic int control_width(int index);
    case (index)
      1: return 36;
      2: return 9;
      7: return 8;
      default: return 1;
    endcase
  endfunction

  // while the core is in reset the lane carries idle words
  function automatic bit held_in_reset(int index, output logic [63:0] value);
    value = '0;
    return index == 1;
  endfunction

  localparam int DATA_COUNT = 2;
  localparam string DATA_NAME [DATA_COUNT] = '{"up_data", "cfg_rdata"};

  function automatic logic [63:0] data(int index);
    return index == 0 ? up_data : 64'(cfg_rdata);
  endfunction

  function automatic string name(int index);
    return index == EVENT_INDEX ? "event_sent..event_up_cell" : CONTROL_NAME[index];
  endfunction

  localparam int CHECKED = CONTROL_COUNT + 1;
`else
  wire        hub_in_ready;
  wire [3:0]  hub_in_port_ready;
  wire        up_out_valid, up_out_last;
  wire [1:0]  up_out_port;
  wire [63:0] up_out_data;
  wire [3:0]  tx_clock;
  wire [35:0] tx_data [4];
  wire        awready, wready, arready, bvalid, rvalid;
  wire [1:0]  bresp, rresp;
  wire [31:0] rdata;
  wire [9:0]  scan_out;

  marinduque_llr dut (
    .core_clk          (core_clock),
    .axil_clk          (axil_clock),
    .scan_clk          (1'b0),
    .core_rst_n        (core_reset_n),
    .axil_rst_n        (axil_reset_n),
    .rx_rst_n_0        (rx_reset_n[0]),
    .rx_rst_n_1        (rx_reset_n[1]),
    .rx_rst_n_2        (rx_reset_n[2]),
    .rx_rst_n_3        (rx_reset_n[3]),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (10'd0),
    .scan_out          (scan_out),
    .hub_in_valid      (1'b0),
    .hub_in_ready      (hub_in_ready),
    .hub_in_data       (128'd0),
    .hub_in_port       (2'd0),
    .hub_in_class      (4'd0),
    .hub_in_last       (1'b0),
    .hub_in_port_ready (hub_in_port_ready),
    .up_out_valid      (up_out_valid),
    .up_out_ready      (1'b0),
    .up_out_data       (up_out_data),
    .up_out_port       (up_out_port),
    .up_out_last       (up_out_last),
    .rx_clk_0          (rx_clock[0]),
    .rx_clk_1          (rx_clock[1]),
    .rx_clk_2          (rx_clock[2]),
    .rx_clk_3          (rx_clock[3]),
    .rx_data_0         (10'd0),
    .rx_data_1         (10'd0),
    .rx_data_2         (10'd0),
    .rx_data_3         (10'd0),
    .tx_clk_0          (tx_clock[0]),
    .tx_clk_1          (tx_clock[1]),
    .tx_clk_2          (tx_clock[2]),
    .tx_clk_3          (tx_clock[3]),
    .tx_data_0         (tx_data[0]),
    .tx_data_1         (tx_data[1]),
    .tx_data_2         (tx_data[2]),
    .tx_data_3         (tx_data[3]),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (awready),
    .s_axil_awaddr     (12'd0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (wready),
    .s_axil_wdata      (32'd0),
    .s_axil_wstrb      (4'd0),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (1'b0),
    .s_axil_bresp      (bresp),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (arready),
    .s_axil_araddr     (12'd0),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (1'b0),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp)
  );

  localparam int CHECKED = 20;
  localparam string CONTROL_NAME [CHECKED] = '{
    "hub_in_ready", "hub_in_port_ready", "up_out_valid", "up_out_last", "up_out_port",
    "s_axil_awready", "s_axil_wready", "s_axil_arready", "s_axil_bvalid", "s_axil_bresp",
    "s_axil_rvalid", "s_axil_rresp",
    "tx_clk_0", "tx_clk_1", "tx_clk_2", "tx_clk_3",
    "tx_data_0", "tx_data_1", "tx_data_2", "tx_data_3"};

  function automatic logic [63:0] control(int index);
    case (index)
      0: return 64'(hub_in_ready);
      1: return 64'(hub_in_port_ready);
      2: return 64'(up_out_valid);
      3: return 64'(up_out_last);
      4: return 64'(up_out_port);
      5: return 64'(awready);
      6: return 64'(wready);
      7: return 64'(arready);
      8: return 64'(bvalid);
      9: return 64'(bresp);
      10: return 64'(rvalid);
      11: return 64'(rresp);
      12, 13, 14, 15: return 64'(tx_clock[index - 12]);
      default: return 64'(tx_data[index - 16]);
    endcase
  endfunction

  function automatic int control_width(int index);
    case (index)
      1: return 4;
      4, 9, 11: return 2;
      16, 17, 18, 19: return 36;
      default: return 1;
    endcase
  endfunction

  // outputs that the core holds at 0 while it is in reset (idle words on the lanes)
  function automatic bit held_in_reset(int index, output logic [63:0] value);
    value = '0;
    return index inside {0, 1, 2, 5, 6, 7, [16:19]};
  endfunction

  localparam int DATA_COUNT = 2;
  localparam string DATA_NAME [DATA_COUNT] = '{"up_out_data", "s_axil_rdata"};

  function automatic logic [63:0] data(int index);
    return index == 0 ? up_out_data : 64'(rdata);
  endfunction

  function automatic string name(int index);
    return CONTROL_NAME[index];
  endfunction
`endif

  function automatic logic [63:0] width_mask(int index);
    return control_width(index) == 64 ? '1 : (64'd1 << control_width(index)) - 64'd1;
  endfunction

  function automatic logic [63:0] unknown_bits(logic [63:0] value, int width);
    logic [63:0] mask;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      mask[bit_index] = bit_index < width && $isunknown(value[bit_index]);
    return mask;
  endfunction

  int   first_unknown [CHECKED];
  int   last_unknown [CHECKED];
  int   unknown_cycles [CHECKED];
  logic [63:0] unknown_mask [CHECKED];
  int   held_errors [CHECKED];
  int   data_unknown [DATA_COUNT];
  int   errors;
  int   cycle;

  initial begin
    logic [63:0] value;
    logic [63:0] reset_value;

    errors = 0;
    for (int index = 0; index < CHECKED; index++) begin
      first_unknown[index] = -1;
      unknown_mask[index] = '0;
    end

    // power up with every flop unknown and the clocks running, then assert
    // every reset between clock edges
    repeat (SETTLE_CYCLES) @(posedge core_clock);
    #1.1;
    core_reset_n = 1'b0;
    axil_reset_n = 1'b0;
    rx_reset_n = '0;

    for (int edge_count = 1; edge_count <= RESET_CYCLES; edge_count++) begin
      @(negedge core_clock);
      if (edge_count < HELD_FROM)
        continue;
      for (int index = 0; index < CHECKED; index++) begin
        value = control(index);
        if (held_in_reset(index, reset_value)) begin
          if ((value & width_mask(index)) !== reset_value) begin
            held_errors[index]++;
            if (held_errors[index] == 1)
              $display("IN RESET %s = %h at core cycle %0d of the reset, expected %h",
                       name(index), value, edge_count, reset_value);
          end
        end else if (unknown_bits(value, control_width(index)) != 0) begin
          held_errors[index]++;
          if (held_errors[index] == 1)
            $display("IN RESET %s = %h unknown at core cycle %0d of the reset", name(index), value, edge_count);
        end
      end
    end

`ifdef GATE_PARTITION
    // the top releases the partition's core reset from a core_clk flop
    @(posedge core_clock);
    #0.2 core_reset_n = 1'b1;
`else
    #1.3;
    core_reset_n = 1'b1;
    axil_reset_n = 1'b1;
`endif
    for (int lane = 0; lane < 4; lane++)
      fork
        automatic int delay = 3 + 2 * lane;
        automatic int which = lane;
        begin
          repeat (delay) @(posedge rx_clock[which]);
          #0.7 rx_reset_n[which] = 1'b1;
        end
      join_none

    // from the first falling core_clk edge after the release, every control
    // output must be 0 or 1
    for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clock);
      for (int index = 0; index < CHECKED; index++) begin
        logic [63:0] mask;
        mask = unknown_bits(control(index), control_width(index));
        if (mask != 0) begin
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
          last_unknown[index] = cycle;
          unknown_cycles[index]++;
          unknown_mask[index] |= mask;
        end
      end
      for (int index = 0; index < DATA_COUNT; index++)
        if ($isunknown(data(index)))
          data_unknown[index]++;
    end

    for (int index = 0; index < CHECKED; index++) begin
      if (held_errors[index] != 0) begin
        $error("%s: wrong or unknown in %0d core cycles while the resets were asserted", name(index), held_errors[index]);
        errors++;
      end
      if (unknown_cycles[index] != 0) begin
        $error("%s: unknown in %0d of %0d core cycles after the release, cycles %0d to %0d, bits %h",
               name(index), unknown_cycles[index], RUN_CYCLES, first_unknown[index], last_unknown[index],
               unknown_mask[index]);
        errors++;
      end
    end
    for (int index = 0; index < DATA_COUNT; index++)
      $display("INFO %s unknown in %0d of %0d core cycles after the release (data, not checked)",
               DATA_NAME[index], data_unknown[index], RUN_CYCLES);
    if (errors == 0)
      $display("PASS reset check, %0d control outputs known for %0d core cycles after the release", CHECKED, RUN_CYCLES);
    else
      $display("FAIL reset check, %0d errors", errors);
    $finish;
  end

endmodule
