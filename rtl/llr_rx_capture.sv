module llr_rx_capture (
  input  logic       lane_clk,
  input  logic       lane_rst_n,
  input  logic [9:0] rx_data,
  input  logic       fifo_full,
  output logic       write_enable,
  output logic [9:0] write_entry
);

  localparam logic [5:0] CELL_BYTES = 6'd40;

  logic [9:0] symbol;
  logic [5:0] byte_count;
  logic       abort_pending;

  logic symbol_valid;
  logic symbol_start;
  logic cell_open;
  logic want_start;
  logic want_byte;
  logic want_abort;

  // pin flops
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      symbol <= '0;
    end else begin
      symbol <= rx_data;
    end
  end

  // entry choice
  // byte_count is the number of bytes of the open cell already written, and
  // CELL_BYTES when no cell is open, so bytes are dropped up to the next start
  assign symbol_valid = symbol[9];
  assign symbol_start = symbol[9] & symbol[8];
  assign cell_open    = byte_count != CELL_BYTES;

  assign want_start = symbol_start;
  assign want_byte  = symbol_valid & !symbol_start & cell_open;
  assign want_abort = !want_start & !want_byte & (cell_open | abort_pending);

  assign write_enable = (want_start | want_byte | want_abort) & !fifo_full;
  assign write_entry  = {want_abort, want_start, symbol[7:0]};

  // framing state
  // a full fifo drops the entry and closes the cell, and the abort entry
  // that tells the read side goes in at the first cycle with room
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      byte_count    <= CELL_BYTES;
      abort_pending <= 1'b0;
    end else if (want_start) begin
      byte_count    <= fifo_full ? CELL_BYTES : 6'd1;
      abort_pending <= fifo_full & (abort_pending | cell_open);
    end else if (want_byte) begin
      byte_count    <= fifo_full ? CELL_BYTES : byte_count + 6'd1;
      abort_pending <= fifo_full;
    end else if (want_abort) begin
      byte_count    <= CELL_BYTES;
      abort_pending <= fifo_full;
    end
  end

endmodule
