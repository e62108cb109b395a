module llr_hub_ingress
  import llr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hub_in_valid,
  output logic         hub_in_ready,
  input  logic [127:0] hub_in_data,
  input  logic [1:0]   hub_in_port,
  input  logic [3:0]   hub_in_class,
  input  logic         hub_in_last,
  output logic [3:0]   hub_in_port_ready,

  input  logic [3:0]   credit_return,

  output logic         beat_valid,
  output logic         beat_second,
  output logic [1:0]   beat_port,
  output logic [3:0]   beat_class,
  output logic [127:0] beat_data,
  output logic [3:0]   hub_drop
);

  localparam int CREDIT_BITS = $clog2(SHARE_CELLS + 1);

  logic                   take;
  logic                   first;
  logic [1:0]             port;
  logic                   class_valid;
  logic                   drop_first;
  logic                   expect_second;
  logic                   cell_drop;
  logic [1:0]             cell_port;
  logic [3:0]             cell_class;
  logic [3:0]             credit_return_q;
  logic [CREDIT_BITS-1:0] credits [4];

  assign hub_in_ready = rst_n;

  assign take        = hub_in_valid & hub_in_ready;
  assign first       = ~expect_second;
  assign port        = first ? hub_in_port : cell_port;
  assign class_valid = (hub_in_class < 4'(NUM_CLASSES));
  assign drop_first  = ~hub_in_port_ready[hub_in_port] | ~class_valid;

  // cell framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      cell_drop     <= 1'b0;
      cell_port     <= '0;
      cell_class    <= '0;
    end else if (take) begin
      expect_second <= first;
      if (first) begin
        cell_drop  <= drop_first;
        cell_port  <= hub_in_port;
        cell_class <= hub_in_class;
      end
    end
  end

  // beat register at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_second <= 1'b0;
      beat_port   <= '0;
      beat_class  <= '0;
      hub_drop    <= '0;
    end else begin
      beat_valid  <= take & (first ? ~drop_first : ~cell_drop);
      beat_second <= ~first;
      beat_port   <= port;
      beat_class  <= first ? hub_in_class : cell_class;
      hub_drop    <= '0;
      if (take && first && drop_first) begin
        hub_drop[hub_in_port] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data <= hub_in_data;
    end
  end

  // share credits
  // a credit is spent when a first beat is taken for the share and comes back
  // once the cell's rows have both been read, so a ready share always has a
  // free cell by the time the beat reaches the allocator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= credit_return;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_share
    logic spend;
    logic [CREDIT_BITS-1:0] credits_next;

    assign spend = take & first & ~drop_first & (hub_in_port == 2'(index));
    assign credits_next = credits[index] - CREDIT_BITS'(spend) + CREDIT_BITS'(credit_return_q[index]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credits[index]           <= CREDIT_BITS'(SHARE_CELLS);
        hub_in_port_ready[index] <= 1'b0;
      end else begin
        credits[index]           <= credits_next;
        hub_in_port_ready[index] <= (credits_next != '0);
      end
    end
  end

endmodule
