module llr_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,
  input  logic        core_seen_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        request_valid,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  output logic        phase_toggle,
  input  logic        request_done,
  input  logic [31:0] request_rdata
);

  logic       address_held;
  logic       data_held;
  logic       read_held;
  logic [9:0] read_addr;
  logic       accepting;
  logic       aw_take;
  logic       w_take;
  logic       ar_take;
  logic       write_ready;
  logic       read_launch;
  logic       write_launch;
  logic       complete;

  // channel readies
  // only axil_clk flops and the reset synchronizers feed the readies, which
  // keeps them within the output budget, and the core's done flag gates the
  // launch instead
  assign accepting = rst_n & clear_n & core_seen_n & ~request_valid & ~s_axil_bvalid & ~s_axil_rvalid;
  // a held read may launch and take the request address, so no write address
  // is taken behind it, while write data is always taken because a held write
  // address and a held read would otherwise wait on each other
  assign s_axil_awready = accepting & ~address_held & ~read_held;
  assign s_axil_wready  = accepting & ~data_held;
  assign s_axil_arready = accepting & ~read_held;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take  = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;

  // a write goes first when both are held
  assign write_ready  = address_held & data_held;
  assign write_launch = write_ready & ~request_valid & ~request_done & ~s_axil_bvalid;
  assign read_launch  = read_held & ~address_held & ~request_valid & ~request_done & ~s_axil_rvalid;
  assign complete     = request_valid & request_done;

  // channel capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      read_held    <= 1'b0;
      read_addr    <= '0;
    end else begin
      if (aw_take) begin
        address_held <= 1'b1;
      end else if (write_launch) begin
        address_held <= 1'b0;
      end

      if (w_take) begin
        data_held <= 1'b1;
      end else if (write_launch) begin
        data_held <= 1'b0;
      end

      if (ar_take) begin
        read_held <= 1'b1;
        read_addr <= s_axil_araddr[11:2];
      end else if (read_launch) begin
        read_held <= 1'b0;
      end
    end
  end

  // request toward the core
  // these flops clear from the reset that is synchronized in assertion too, so
  // the bridge never samples a request that is half cleared
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
      request_wstrb <= '0;
      phase_toggle  <= 1'b0;
    end else begin
      phase_toggle <= ~phase_toggle;

      if (aw_take) begin
        request_addr <= s_axil_awaddr[11:2];
      end else if (read_launch) begin
        request_addr <= read_addr;
      end

      if (w_take) begin
        request_wdata <= s_axil_wdata;
        request_wstrb <= s_axil_wstrb;
      end

      if (write_launch) begin
        request_valid <= 1'b1;
        request_write <= 1'b1;
      end else if (read_launch) begin
        request_valid <= 1'b1;
        request_write <= 1'b0;
      end else if (complete) begin
        request_valid <= 1'b0;
      end
    end
  end

  // responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata  <= '0;
    end else begin
      if (complete && request_write) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (complete && !request_write) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rdata  <= request_rdata;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

endmodule
