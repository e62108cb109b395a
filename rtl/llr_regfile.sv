module llr_regfile
  import llr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_wstrb,
  output logic        access_done,
  output logic [31:0] access_rdata,

  input  logic [3:0]  hub_port_ready,

  output logic        clear_one,
  output logic [5:0]  clear_index,
  output logic [3:0]  clear_port,
  output logic        clear_drops,
  output logic [5:0]  counter_index,
  input  logic [31:0] counter_data,

  output logic [3:0]  cfg_write,
  output logic [3:0]  cfg_read,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic        merge_valid,
  output logic [31:0] merge_data,
  input  logic [31:0] cfg_rdata [4]
);

  localparam logic [31:0] ID_VALUE = {24'h4C5201, 8'(NUM_CLASSES)};

  typedef enum logic [2:0] {
    READ_ZERO,
    READ_ID,
    READ_SCRATCH,
    READ_STATUS,
    READ_COUNTER,
    READ_PORT
  } read_source_t;

  logic [3:0]   region;
  logic [5:0]   offset;
  logic         is_block;
  logic         is_port;
  logic [1:0]   port;
  logic         port_forward;
  logic         port_counter;
  logic         block_counter;
  logic [5:0]   block_counter_index;
  logic [31:0]  byte_mask;
  logic         full_strobe;

  logic [31:0]  scratch;
  read_source_t read_source;
  logic [1:0]   port_select;
  logic [2:0]   local_wait;
  logic [3:0]   port_wait;
  logic         port_merge;
  logic [31:0]  port_data;
  logic         done_q;
  logic [31:0]  rdata_q;

  // decode
  assign region   = access_addr[9:6];
  assign offset   = access_addr[5:0];
  assign is_block = (region == 4'd0);
  assign is_port  = (region >= 4'd1) && (region <= 4'd4);
  assign port     = 2'(region - 4'd1);

  assign port_forward = is_port && (offset < 6'd32);
  assign port_counter = is_port && (offset[5:3] == 3'b100);

  // HUB_DROPS at words 4 to 7, UP_DROPS at words 8 to 11
  assign block_counter       = is_block && (offset >= 6'd4) && (offset <= 6'd11);
  assign block_counter_index = (offset <= 6'd7) ? 6'(32 + int'(offset) - 4) : 6'(36 + int'(offset) - 8);

  for (genvar index = 0; index < 4; index++) begin : g_mask
    assign byte_mask[8*index +: 8] = {8{access_wstrb[index]}};
  end

  assign full_strobe = &access_wstrb;

  // the counters register the index next to each port, and the bridge holds
  // the address through the access
  assign counter_index = port_counter ? {1'b0, port, offset[2:0]} : block_counter_index;

  // block registers and clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch     <= '0;
      clear_one   <= 1'b0;
      clear_index <= '0;
      clear_port  <= '0;
      clear_drops <= 1'b0;
    end else begin
      clear_one   <= 1'b0;
      clear_port  <= '0;
      clear_drops <= 1'b0;

      if (access_valid && access_write) begin
        if (is_block && offset == 6'd1) begin
          scratch <= (scratch & ~byte_mask) | (access_wdata & byte_mask);
        end

        // any strobe pattern acts
        if (is_block && offset == 6'd12) begin
          clear_port  <= access_wdata[3:0];
          clear_drops <= access_wdata[4];
        end

        if (block_counter) begin
          clear_one   <= 1'b1;
          clear_index <= block_counter_index;
        end

        if (port_counter) begin
          clear_one   <= 1'b1;
          clear_index <= {1'b0, port, offset[2:0]};
        end
      end
    end
  end

  // read and done sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_source   <= READ_ZERO;
      port_select   <= '0;
      local_wait    <= '0;
      port_wait     <= '0;
      port_merge    <= 1'b0;
      port_data     <= '0;
      cfg_write     <= '0;
      cfg_read      <= '0;
      done_q        <= 1'b0;
      rdata_q       <= '0;
    end else begin
      local_wait <= {local_wait[1:0], 1'b0};
      port_wait  <= {port_wait[2:0], 1'b0};
      cfg_write  <= '0;
      cfg_read   <= '0;
      done_q     <= 1'b0;

      // the selected port's read data, two cycles after cfg_read at its pins
      port_data <= cfg_rdata[port_select];

      if (access_valid) begin
        port_select   <= port;
        port_merge    <= 1'b0;

        if (access_write) begin
          if (port_forward && !full_strobe) begin
            cfg_read[port] <= 1'b1;
            port_wait[0]   <= 1'b1;
            port_merge     <= 1'b1;
          end else begin
            if (port_forward) begin
              cfg_write[port] <= 1'b1;
            end
            local_wait[0] <= 1'b1;
          end
          read_source <= READ_ZERO;
        end else begin
          if (port_forward) begin
            cfg_read[port] <= 1'b1;
            port_wait[0]   <= 1'b1;
            read_source    <= READ_PORT;
          end else begin
            local_wait[0] <= 1'b1;
            if (is_block && offset == 6'd0) begin
              read_source <= READ_ID;
            end else if (is_block && offset == 6'd1) begin
              read_source <= READ_SCRATCH;
            end else if (is_block && offset == 6'd2) begin
              read_source <= READ_STATUS;
            end else if (block_counter || port_counter) begin
              read_source <= READ_COUNTER;
            end else begin
              read_source <= READ_ZERO;
            end
          end
        end
      end

      // local accesses finish once the counter read has passed both registers
      if (local_wait[2]) begin
        done_q <= 1'b1;
        case (read_source)
          READ_ID:      rdata_q <= ID_VALUE;
          READ_SCRATCH: rdata_q <= scratch;
          READ_STATUS:  rdata_q <= {28'd0, hub_port_ready};
          READ_COUNTER: rdata_q <= counter_data;
          default:      rdata_q <= '0;
        endcase
      end

      // port accesses finish once the read data has been sampled
      if (port_wait[3]) begin
        done_q <= 1'b1;
        if (port_merge) begin
          cfg_write[port_select] <= 1'b1;
          rdata_q                <= '0;
        end else begin
          rdata_q <= port_data;
        end
      end
    end
  end

  assign access_done  = done_q;
  assign access_rdata = rdata_q;

  // the bridge's access registers drive the partitions' address and data
  // directly, and for a merged write the bridge loads the port's bytes that
  // the strobes leave out in the cycle its cfg_write goes out
  assign cfg_addr    = access_addr[5:0];
  assign cfg_wdata   = access_wdata;
  assign merge_valid = port_wait[3] & port_merge;
  assign merge_data  = port_data;

endmodule
