module llr_rx_fifo #(
  parameter int WIDTH = 10,
  parameter int ADDRESS_BITS = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_gray_synced;

  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic                  empty;

  // write side
  assign write_binary_next = write_binary + 1'b1;
  assign full = write_gray == {~read_gray_synced[ADDRESS_BITS -: 2], read_gray_synced[ADDRESS_BITS-2:0]};

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // pointer crossings
  llr_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  llr_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // read side
  // every entry is taken in the cycle after it becomes visible, and storage is
  // read only at addresses that the synchronized write pointer has passed,
  // so an entry has been stable for two core cycles when it is sampled
  assign empty = read_gray == write_gray_synced;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_valid  <= 1'b0;
      read_data   <= '0;
    end else begin
      read_valid <= !empty;
      if (!empty) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        read_data   <= storage[read_binary[ADDRESS_BITS-1:0]];
      end
    end
  end

endmodule
