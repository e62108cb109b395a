module llr_cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,
  input  logic        slave_seen_n,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_wstrb,
  input  logic        phase_toggle,
  output logic        request_done,
  output logic [31:0] request_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        merge_valid,
  input  logic [31:0] merge_data
);

  logic toggle_seen;
  logic first_half;
  logic busy;
  logic take;

  // axil phase: the slave's toggle differs from its last sample in the core
  // cycle that follows an axil edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= phase_toggle;
    end
  end

  assign first_half = phase_toggle ^ toggle_seen;

  // one strobe per request, taken in the first core cycle of an axil cycle
  assign take = first_half & slave_seen_n & request_valid & ~request_done & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wstrb <= '0;
    end else begin
      access_valid <= take;
      if (take) begin
        busy         <= 1'b1;
        access_write <= request_write;
        access_addr  <= request_addr;
        access_wstrb <= request_wstrb;
      end else if (access_done) begin
        busy <= 1'b0;
      end
    end
  end

  // a partial-strobe write takes the port's bytes that it does not write, so
  // the data register never feeds itself through logic, as it drives every
  // partition's pins
  for (genvar lane = 0; lane < 4; lane++) begin : g_byte
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access_wdata[8*lane +: 8] <= '0;
      end else if (take) begin
        access_wdata[8*lane +: 8] <= request_wdata[8*lane +: 8];
      end else if (merge_valid && !access_wstrb[lane]) begin
        access_wdata[8*lane +: 8] <= merge_data[8*lane +: 8];
      end
    end
  end

  // completion toward the slave
  // cleared from the reset that is synchronized in assertion too, so the slave
  // sees done and read data change together on a clock edge
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      request_done  <= 1'b0;
      request_rdata <= '0;
    end else begin
      if (access_done) begin
        request_done  <= 1'b1;
        request_rdata <= access_rdata;
      end else if (!request_valid) begin
        request_done <= 1'b0;
      end
    end
  end

endmodule
