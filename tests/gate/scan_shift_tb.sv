`timescale 1ns/1ps

module tb;

  `include "chains.svh"

  localparam realtime SCAN_HALF = 20.0;
  localparam int GAP = 8;

  logic scan_clock = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_enable = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  always #(SCAN_HALF) scan_clock = ~scan_clock;

`ifdef GATE_PARTITION
  // the top drives the partition's core_clk pin with scan_clk in shift mode
  llr_port dut (
    .core_clk    (scan_clock),
    .core_rst_n  (1'b1),
    .rx_clk      (1'b0),
    .rx_rst_n    (1'b1),
    .rx_data     (10'd0),
    .tx_clk      (),
    .tx_data     (),
    .scan_mode   (scan_mode),
    .scan_en     (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cell_want   (),
    .cell_valid  (1'b0),
    .cell_last   (1'b0),
    .cell_class  (4'd0),
    .cell_data   (128'd0),
    .up_valid    (),
    .up_data     (),
    .up_last     (),
    .up_commit   (),
    .up_discard  (),
    .cfg_write   (1'b0),
    .cfg_read    (1'b0),
    .cfg_addr    (6'd0),
    .cfg_wdata   (32'd0),
    .cfg_rdata   (),
    .event_sent      (),
    .event_resent    (),
    .event_expired   (),
    .event_crc_error (),
    .event_nack      (),
    .event_ack       (),
    .event_sync      (),
    .event_up_cell   ()
  );
`else
  // functional clocks stay low, so every flop that shifts is clocked from scan_clk
  marinduque_llr dut (
    .core_clk          (1'b0),
    .axil_clk          (1'b0),
    .scan_clk          (scan_clock),
    .core_rst_n        (1'b1),
    .axil_rst_n        (1'b1),
    .rx_rst_n_0        (1'b1),
    .rx_rst_n_1        (1'b1),
    .rx_rst_n_2        (1'b1),
    .rx_rst_n_3        (1'b1),
    .scan_mode         (scan_mode),
    .scan_en           (scan_enable),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .hub_in_valid      (1'b0),
    .hub_in_ready      (),
    .hub_in_data       (128'd0),
    .hub_in_port       (2'd0),
    .hub_in_class      (4'd0),
    .hub_in_last       (1'b0),
    .hub_in_port_ready (),
    .up_out_valid      (),
    .up_out_ready      (1'b0),
    .up_out_data       (),
    .up_out_port       (),
    .up_out_last       (),
    .rx_clk_0          (1'b0),
    .rx_clk_1          (1'b0),
    .rx_clk_2          (1'b0),
    .rx_clk_3          (1'b0),
    .rx_data_0         (10'd0),
    .rx_data_1         (10'd0),
    .rx_data_2         (10'd0),
    .rx_data_3         (10'd0),
    .tx_clk_0          (),
    .tx_clk_1          (),
    .tx_clk_2          (),
    .tx_clk_3          (),
    .tx_data_0         (),
    .tx_data_1         (),
    .tx_data_2         (),
    .tx_data_3         (),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (),
    .s_axil_awaddr     (12'd0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (),
    .s_axil_wdata      (32'd0),
    .s_axil_wstrb      (4'd0),
    .s_axil_bvalid     (),
    .s_axil_bready     (1'b0),
    .s_axil_bresp      (),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (),
    .s_axil_araddr     (12'd0),
    .s_axil_rvalid     (),
    .s_axil_rready     (1'b0),
    .s_axil_rdata      (),
    .s_axil_rresp      ()
  );
`endif

  // stream of one chain: zeros to flush the power-up state, a single one to
  // measure the length, then random, alternating and paired bits
  function automatic int marker_index(int chain);
    return CHAIN_LENGTH[chain] + GAP;
  endfunction

  function automatic int stream_length(int chain);
    return 6 * CHAIN_LENGTH[chain] + 3 * GAP;
  endfunction

  function automatic bit stream_bit(int chain, int index, bit random_bit);
    int length = CHAIN_LENGTH[chain];
    int offset = index - (marker_index(chain) + length + 2 * GAP);
    if (index == marker_index(chain))
      return 1'b1;
    if (offset < 0)
      return 1'b0;
    if (offset < 2 * length)
      return random_bit;
    offset -= 2 * length;
    if (offset < length)
      return offset[0];
    return offset[1];
  endfunction

  bit history [CHAIN_COUNT][$];
  int measured [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int errors;
  int cycles;
  int longest;

  initial begin
    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] < 1)
        $fatal(1, "chain %0d has no traced length", chain);
      if (stream_length(chain) + CHAIN_LENGTH[chain] - 1 > longest)
        longest = stream_length(chain) + CHAIN_LENGTH[chain] - 1;
      measured[chain] = -1;
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      history[chain].push_back(stream_bit(chain, 0, $urandom_range(1)));
      scan_in[chain] = history[chain][0];
    end

    // scan_out is compared and scan_in changed at each falling edge, so the
    // values seen come from exactly the rising edges counted in cycles
    for (cycles = 1; cycles <= longest; cycles++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int length;
        bit expected;
        length = CHAIN_LENGTH[chain];
        // the random bits cannot reach scan_out before this window closes
        if (cycles > marker_index(chain) && cycles <= marker_index(chain) + length + 2 * GAP &&
            measured[chain] < 0 && scan_out[chain] === ~CHAIN_INVERT[chain])
          measured[chain] = cycles - marker_index(chain);
        if (cycles >= length && cycles - length < stream_length(chain)) begin
          expected = history[chain][cycles - length] ^ CHAIN_INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5)
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the stream)",
                       chain, cycles, scan_out[chain], expected, cycles - length);
          end
        end
        history[chain].push_back(stream_bit(chain, cycles, $urandom_range(1)));
        scan_in[chain] = history[chain][cycles];
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: traced length %0d, measured %0d, %0d bits compared, %0d mismatches",
               chain, CHAIN_LENGTH[chain], measured[chain], compared[chain], mismatches[chain]);
      if (measured[chain] < 0) begin
        $error("chain %0d: the marker did not come out within %0d cycles, the netlist trace gives %0d",
               chain, CHAIN_LENGTH[chain] + 2 * GAP, CHAIN_LENGTH[chain]);
        errors++;
      end else if (measured[chain] != CHAIN_LENGTH[chain]) begin
        $error("chain %0d: the marker came out after %0d cycles, the netlist trace gives %0d",
               chain, measured[chain], CHAIN_LENGTH[chain]);
        errors++;
      end
      if (mismatches[chain] != 0 || compared[chain] != stream_length(chain)) begin
        $error("chain %0d: %0d of %0d bits differ", chain, mismatches[chain], compared[chain]);
        errors++;
      end
    end
    if (errors == 0)
      $display("PASS scan shift, %0d chains, %0d shift cycles", CHAIN_COUNT, longest);
    else
      $display("FAIL scan shift, %0d errors", errors);
    $finish;
  end

endmodule
