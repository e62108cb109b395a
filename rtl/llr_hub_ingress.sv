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
  logic                   expect_second;
  logic                   taken_q;
  logic                   first_q;
  logic [1:0]             port_q;
  logic [3:0]             class_q;
  logic [3:0]             ready_seen_q;
  logic                   drop_first;
  logic                   drop;
  logic                   cell_drop;
  logic [1:0]             cell_port;
  logic [3:0]             cell_class;
  logic [3:0]             credit_return_q;
  logic                   class_ok;
  logic [CREDIT_BITS-1:0] credits [4];

  assign hub_in_ready = rst_n;
  assign take         = hub_in_valid & hub_in_ready;

  // beat register at the pins
  // the cell framing counts beats, two a cell, so hub_in_last is not needed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      taken_q       <= 1'b0;
      first_q       <= 1'b0;
      port_q        <= '0;
      class_q       <= '0;
      ready_seen_q  <= '0;
    end else begin
      if (take) begin
        expect_second <= ~expect_second;
      end
      taken_q      <= take;
      first_q      <= ~expect_second;
      port_q       <= hub_in_port;
      class_q      <= hub_in_class;
      ready_seen_q <= hub_in_port_ready;
    end
  end

  // the data register loads every cycle, so hub_in_valid drives no enables
  always_ff @(posedge clk) begin
    beat_data <= hub_in_data;
  end

  // a first beat is dropped when its share was not ready as the hub saw it or
  // its class is out of range, and the second beat follows the first
  assign class_ok   = class_q < 4'(NUM_CLASSES);
  assign drop_first = ~ready_seen_q[port_q] | ~class_ok;
  assign drop       = first_q ? drop_first : cell_drop;

  assign beat_valid  = taken_q & ~drop;
  assign beat_second = ~first_q;
  assign beat_port   = first_q ? port_q : cell_port;
  assign beat_class  = first_q ? class_q : cell_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_drop  <= 1'b0;
      cell_port  <= '0;
      cell_class <= '0;
      hub_drop   <= '0;
    end else begin
      hub_drop <= '0;
      if (taken_q && first_q) begin
        cell_drop  <= drop_first;
        cell_port  <= port_q;
        cell_class <= class_q;
        hub_drop[port_q] <= drop_first;
      end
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

  // the next count and its flags are chosen among candidates taken from the
  // registered count, so spend only steers a two-way select ahead of the flops
  for (genvar index = 0; index < 4; index++) begin : g_share
    logic                   spend;
    logic                   only_return;
    logic                   only_spend;
    logic [CREDIT_BITS-1:0] credits_less;
    logic [CREDIT_BITS-1:0] credits_more;
    logic                   last_credit;

    assign spend        = taken_q & first_q & (port_q == 2'(index)) & ready_seen_q[index] & class_ok;
    assign only_return  = credit_return_q[index] & ~spend;
    assign only_spend   = spend & ~credit_return_q[index];
    assign credits_less = credits[index] - 1'b1;
    assign credits_more = credits[index] + 1'b1;
    assign last_credit  = (credits[index] == CREDIT_BITS'(1));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credits[index]           <= CREDIT_BITS'(SHARE_CELLS);
        hub_in_port_ready[index] <= 1'b0;
      end else if (only_spend) begin
        credits[index]           <= credits_less;
        hub_in_port_ready[index] <= ~last_credit;
      end else if (only_return) begin
        credits[index]           <= credits_more;
        hub_in_port_ready[index] <= 1'b1;
      end else begin
        hub_in_port_ready[index] <= (credits[index] != '0);
      end
    end
  end

endmodule
