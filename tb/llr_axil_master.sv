module llr_axil_master (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import llr_tb_pkg::*;

  localparam int LIMIT = 200;

  // core cycles of the last write's data handshake and response
  longint write_started_cycle;
  longint write_taken_cycle;
  bit aborted;
  longint write_done_cycle;
  int reset_cycles;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
    reset_cycles = 0;
  end

  // no transfer is accepted while the slave or the core is in reset
  always @(posedge axil_clk) begin
    if (!axil_rst_n || core_in_reset) begin
      if (reset_cycles >= 4 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0))
        fail("AXI4-Lite ready outputs not 0 during reset");
      reset_cycles++;
    end else
      reset_cycles = 0;
  end

  // an access in flight ends with no response when the slave is reset
  task automatic abort_access();
    aborted = 1;
    @(negedge axil_clk);
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
  endtask

  // inputs change on the falling edge; mode 0 offers address and data
  // together, 1 the address first, 2 the data first
  bit held;
  logic [1:0] held_resp;
  logic [31:0] held_data;

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF, input int mode = 0);
    bit aw_done;
    bit w_done;
    int waited;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    aborted = 0;
    @(negedge axil_clk);
    write_started_cycle = cycle;
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    awvalid = mode != 2;
    wvalid = mode != 1;
    while (!(aw_done && w_done)) begin
      @(posedge axil_clk);
      if (!axil_rst_n) begin
        abort_access();
        return;
      end
      if (bvalid) fail("write response before the write was taken");
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) begin
        w_done = 1;
        write_taken_cycle = cycle;
      end
      if (++waited > LIMIT) begin
        fail($sformatf("AXI write to %03h not taken", addr));
        @(negedge axil_clk);
        awvalid = 0;
        wvalid = 0;
        return;
      end
      @(negedge axil_clk);
      awvalid = !aw_done && (mode != 2 || w_done);
      wvalid = !w_done && (mode != 1 || aw_done);
    end
    waited = 0;
    held = 0;
    forever begin
      @(negedge axil_clk);
      bready = ($urandom % 100) < 60;
      @(posedge axil_clk);
      if (!axil_rst_n) begin
        abort_access();
        return;
      end
      if (held && (bvalid !== 1'b1 || bresp !== held_resp)) fail("bvalid or bresp changed before the response was taken");
      held = bvalid && !bready;
      held_resp = bresp;
      if (bvalid && bready) break;
      if (++waited > LIMIT) begin
        fail($sformatf("AXI write to %03h got no response", addr));
        return;
      end
    end
    if (bresp !== 2'b00) fail($sformatf("AXI write to %03h response %0d", addr, bresp));
    write_done_cycle = cycle;
    @(negedge axil_clk);
    bready = 0;
  endtask

  // now = 1 offers the address at once, for a caller already at a falling edge
  task automatic read(input logic [11:0] addr, output logic [31:0] data, input bit now = 0);
    int waited;
    waited = 0;
    data = 'x;
    aborted = 0;
    if (!now) @(negedge axil_clk);
    araddr = addr;
    arvalid = 1;
    forever begin
      @(posedge axil_clk);
      if (!axil_rst_n) begin
        abort_access();
        return;
      end
      if (rvalid) fail("read data before the read was taken");
      if (arready) break;
      if (++waited > LIMIT) begin
        fail($sformatf("AXI read of %03h not taken", addr));
        @(negedge axil_clk);
        arvalid = 0;
        return;
      end
    end
    waited = 0;
    held = 0;
    forever begin
      @(negedge axil_clk);
      arvalid = 0;
      rready = ($urandom % 100) < 60;
      @(posedge axil_clk);
      if (!axil_rst_n) begin
        abort_access();
        return;
      end
      if (held && (rvalid !== 1'b1 || rdata !== held_data || rresp !== held_resp))
        fail("rvalid, rdata or rresp changed before the data was taken");
      held = rvalid && !rready;
      held_data = rdata;
      held_resp = rresp;
      if (rvalid && rready) break;
      if (++waited > LIMIT) begin
        fail($sformatf("AXI read of %03h got no data", addr));
        return;
      end
    end
    if (rresp !== 2'b00) fail($sformatf("AXI read of %03h response %0d", addr, rresp));
    data = rdata;
    @(negedge axil_clk);
    rready = 0;
  endtask

  // write and read offered in the same cycle
  task automatic write_and_read(input logic [11:0] waddr, input logic [31:0] data, input logic [11:0] raddr,
                                output logic [31:0] result);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int waited;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    b_done = 0;
    r_done = 0;
    waited = 0;
    result = 'x;
    @(negedge axil_clk);
    awaddr = waddr;
    wdata = data;
    wstrb = 4'hF;
    araddr = raddr;
    awvalid = 1;
    wvalid = 1;
    arvalid = 1;
    bready = 1;
    rready = 1;
    while (!(b_done && r_done)) begin
      @(posedge axil_clk);
      if (bvalid && !b_done) begin
        if (!(aw_done && w_done)) fail("write response before the write was taken");
        b_done = 1;
      end
      if (rvalid && !r_done) begin
        if (!ar_done) fail("read data before the read was taken");
        r_done = 1;
        result = rdata;
      end
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      if (arvalid && arready) ar_done = 1;
      if (++waited > LIMIT) begin
        fail("write and read in one cycle did not complete");
        @(negedge axil_clk);
        awvalid = 0;
        wvalid = 0;
        arvalid = 0;
        return;
      end
      @(negedge axil_clk);
      awvalid = !aw_done;
      wvalid = !w_done;
      arvalid = !ar_done;
      bready = !b_done;
      rready = !r_done;
    end
  endtask

endmodule
